==========================================
R07 First routed top
==========================================

1 Run
=====

The top was taken from its netlist to GDS with the partition views of R06,
``make okotoks_bf-gds``. This run added to the flow the top's scan chains 8
to 10 (flow/okotoks_bf/global_place.tcl), a hold margin of 0.1 ns, and an
antenna diode beside each partition input and each top gate that a partition
drives before global routing (flow/okotoks_bf/global_route.tcl, 528 diodes).
It did not yet have flow/okotoks_bf/layer_rc.tcl or the fill hook. Signoff
was then run on the layout with
``--only structure,crossings,placement,macros,grid,routing,antenna,parasitics,slack,corners,clocks,electrical,sdc,constrained,exceptions,lvs``.

2 Flow figures
==============

The clock tree builder balanced the register tree (2,560 sinks, 13 to 14
buffers deep) against the partitions' clock pins, whose views give 1.7 to
2.2 ns of insertion at the slow corner. The partitions' clk pins came out at
1.73 to 1.81 ns and the top's flops at a mean of 3.66 ns. Global routing had
no overflow, 14% of the resources in use.

The following table gives the flow's own figures at each stage (slow corner
for setup, fast for hold, func mode).

=============  ========  =========  ==============  =============
Stage          WNS (ns)  Hold (ns)  Hold buffers    Parasitics
=============  ========  =========  ==============  =============
Clock tree     +0.058    +0.081     861, 2.59%      placement
Global route   -0.023    -0.060     1,043, 3.11%    global route
=============  ========  =========  ==============  =============

3 Sign-off
==========

Signoff found the routed top far from what the flow had estimated::

  fail setup/func/slow_1p08V_125C: -1.9225 ns (at least 0), u_seed_generator.token[1]$_DFF_PN0_/Q
       to u_seed_generator.mult_b[10]$_DFF_P_/D; 31 of 7955 endpoints miss, by 15.29 ns in all
  fail slew/func/slow_1p08V_125C: 78 pins over; worst ... 3.374 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 20 pins over; worst output3949/X 725.2 fF (at most 600)
  fail hold/func/fast_1p32V_m40C: -0.020033 ns, frontend_run$_DFF_PN0_/Q to u_sequencer.column[4]$_DFFE_PN0P_/SCD

The worst path ends in a single o21ai_1 driving 228 fF into one flop. Its
net runs 942 um on Metal5 around the coordinate store, which sits in the
middle of the logic band, and the flow had counted that length at half its
weight. The kit's table of wire parasitics leaves Metal5 at its bare LEF
value (0.086 fF/um) and gives TopMetal1 none, so the register port's read
data, which cross the south partitions on TopMetal1, looked free to repair.

A least-squares fit of the extracted net capacitance (typical corner) against
the routed length per layer over the 8,830 top nets longer than 50 um gave
the following values, in fF/um.

=========  ==========  =========
Layer      Kit table   Fitted
=========  ==========  =========
Metal2     0.169       0.143
Metal3     0.183       0.140
Metal4     0.166       0.167
Metal5     0.086       0.159
TopMetal1  none        0.123
=========  ==========  =========

The fit agrees with the kit on Metal2 to Metal4, within 30%, and doubles
Metal5. flow/okotoks_bf/layer_rc.tcl, named as LAYER_PARASITICS_FILE, gives
the top's estimates the fitted Metal5 and TopMetal1 values and the kit's for
the rest. Repair also keeps 20% of every slew and load limit in hand
(SLEW_MARGIN, CAP_MARGIN), since signoff's slow corner is 12% over nominal.

Signoff also failed three configuration items on this first final netlist:
five inputs that the design does not read (frame_data[31:29] and
reg_addr[1:0], both ignored by the specification), which now have [[allow]]
entries with their reasons; the request synchronizer's source register,
which synthesis had named after the synchronizer's input (u_sync_req.d),
which the synchroniser entry now also names; and a crossing entry for shift
mode, which signoff does not search and which was removed.

scripts/check_layout.tcl found 6,588 metal fill shapes below TopMetal1 inside
the monitor keep-out, since fill ignores routing obstructions.
flow/okotoks_bf/fill.tcl, run after the fill step, removes them.

placement, antenna, parasitics, corners, grid, constrained, clocks,
exceptions, sdc and macros passed. routing and lvs were not finished before
the layout was rebuilt.
