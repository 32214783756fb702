// ============================================================================
// okbf_params.vh  Build-wide design parameters
// ============================================================================

// Pixel lanes per partition, 1 or 2
localparam integer LANES = 1;
