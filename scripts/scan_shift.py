#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  Scan shift simulation through every chain
# ============================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ============================================================================
# Defaults
# ============================================================================

FLOW = os.path.join(ROOT, "build", "flow")
PARTITION_NETLIST = os.path.join(
    FLOW, "okbf_partition/results/ihp-sg13g2/okbf_partition/eco/6_final.v")
TOP_NETLIST = os.path.join(
    FLOW, "okotoks_bf/results/ihp-sg13g2/okotoks_bf/base/6_final.v")
BUILD = os.path.join(ROOT, "build", "h_scan")
BENCH = os.path.join(ROOT, "tb", "okbf_scan_tb.sv")

LEVELS = {
    "partition": {"module": "okbf_partition", "chains": 2},
    "top":       {"module": "okotoks_bf",     "chains": 11},
}

SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v",
              "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# Flip-flop output delay added to the kit models for Icarus, in ns
Q_DELAY = "0.1"


class CheckFailure(Exception):
    pass


def fail(message):
    print(f"FAIL  {message}", flush=True)


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[\[\]{}(),:.#=;])")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire|reg|tri)\b(.*)$", re.S)


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"cannot read netlist text near '{text[position:position + 40]}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


def plain_name(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    size, value = token.split("'")
    value = value.lstrip("sS")
    base = value[0].lower()
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if base == "d":
        bits = format(int(digits), "b")
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += digit.replace("?", "z") * per_digit
            else:
                bits += format(int(digit, 16), "b").zfill(per_digit)
    bits = bits[-width:].rjust(width, "0")
    return [f"<{bit}>" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.aliases = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Instance:
    __slots__ = ("master", "name", "pins", "start", "end")

    def __init__(self, master, name, pins, start, end):
        self.master = master
        self.name = name
        self.pins = pins
        self.start = start
        self.end = end


def expression_bits(module, tokens, position):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            if tokens[position].isdigit() and tokens[position + 1] == "{":
                count = int(tokens[position])
                inner, position = expression_bits(module, tokens, position + 1)
                bits += inner * count
            else:
                inner, position = expression_bits(module, tokens, position)
                bits += inner
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        return constant_bits(token), position + 1
    name = plain_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        first = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            second = int(tokens[position + 3])
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    return module.bits(name), position


def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    text = COMMENT.sub(lambda match: " " * len(match.group(0)), text)
    modules = {}
    for header in re.finditer(r"\bmodule\s+(\\\S+|\w+)", text):
        end = text.find("endmodule", header.end())
        module = Module(plain_name(header.group(1)))
        body_start = text.find(";", header.end()) + 1
        read_body(module, text, body_start, end)
        modules[module.name] = module
    return modules, text


def read_body(module, text, start, end):
    statement_start = start
    for match in re.finditer(r";", text[start:end]):
        statement_end = start + match.end()
        statement = text[statement_start:statement_end - 1].strip()
        begin = statement_start
        statement_start = statement_end
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            read_declaration(module, declaration.group(1), declaration.group(2))
            continue
        if statement.startswith("assign"):
            tokens = tokenize(statement[len("assign"):])
            left, position = expression_bits(module, tokens, 0)
            right, _ = expression_bits(module, tokens, position + 1)
            for target, source in zip(left, right):
                module.aliases[target] = source
            continue
        read_instance(module, statement, begin, statement_end)


def read_declaration(module, kind, rest):
    tokens = tokenize(rest)
    span = None
    position = 0
    if tokens and tokens[0] == "[":
        span = (int(tokens[1]), int(tokens[3]))
        position = 5
    for token in tokens[position:]:
        if token in (",", "wire", "reg", "signed"):
            continue
        name = plain_name(token)
        if span:
            module.ranges[name] = span
        if kind == "input":
            module.inputs.add(name)
        elif kind == "output":
            module.outputs.add(name)


def read_instance(module, statement, start, end):
    tokens = tokenize(statement)
    master = plain_name(tokens[0])
    position = 1
    if tokens[position] == "#":
        depth = 0
        while True:
            position += 1
            if tokens[position] == "(":
                depth += 1
            elif tokens[position] == ")":
                depth -= 1
                if depth == 0:
                    position += 1
                    break
    name = plain_name(tokens[position])
    position += 2
    pins = {}
    while position < len(tokens) and tokens[position] == ".":
        pin = tokens[position + 1]
        position += 3
        if tokens[position] == ")":
            bits = []
        else:
            bits, position = expression_bits(module, tokens, position)
        pins[pin] = bits
        position += 1
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    module.instances.append(Instance(master, name, pins, start, end))


def read_cell_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            outputs = set()
            pins = set()
            for declaration in re.finditer(r"\b(input|output)\b\s*(\[[^\]]*\])?\s*([^;]*);",
                                           match.group(2)):
                names = [name.strip() for name in declaration.group(3).split(",")]
                pins.update(names)
                if declaration.group(1) == "output":
                    outputs.update(names)
            directions[match.group(1)] = (pins, outputs)
    return directions


# ============================================================================
# Chain trace
# ============================================================================

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        for module in modules.values():
            self.drivers[module.name] = self.find_drivers(module)

    def is_scan_flop(self, master):
        pins = self.cells.get(master, (set(), set()))[0]
        return "SCD" in pins and "SCE" in pins

    def output_bits(self, instance):
        if instance.master in self.modules:
            child = self.modules[instance.master]
            for pin, bits in instance.pins.items():
                if pin in child.outputs:
                    for bit, port_bit in zip(bits, child.bits(pin)):
                        yield bit, pin, port_bit
        elif instance.master in self.cells:
            outputs = self.cells[instance.master][1]
            for pin, bits in instance.pins.items():
                if pin in outputs:
                    for bit in bits:
                        yield bit, pin, None

    def find_drivers(self, module):
        drivers = {}
        for instance in module.instances:
            for bit, pin, port_bit in self.output_bits(instance):
                drivers[bit] = (instance, pin, port_bit)
        return drivers

    def unknown_masters(self):
        unknown = set()
        for module in self.modules.values():
            for instance in module.instances:
                if instance.master not in self.modules and instance.master not in self.cells:
                    unknown.add(instance.master)
        return unknown

    def scan_flops(self, module_name, prefix=""):
        flops = []
        for instance in self.modules[module_name].instances:
            if instance.master in self.modules:
                flops += self.scan_flops(instance.master, prefix + instance.name + "/")
            elif self.is_scan_flop(instance.master):
                flops.append(prefix + instance.name)
        return flops

    def trace(self, top, port_bit):
        """Walks back from a top output bit to the port or cell that feeds it."""
        stack = []
        module = self.modules[top]
        prefix = ""
        bit = port_bit
        flops = []
        seen = set()
        inversions = 0
        while True:
            while bit in module.aliases:
                bit = module.aliases[bit]
            if bit.startswith("<"):
                return flops, inversions, f"constant {bit[1]}"
            driver = self.drivers[module.name].get(bit)

            # Port of this module
            if driver is None:
                port = bit.split("[")[0]
                if port not in module.inputs:
                    return flops, inversions, f"undriven net {prefix}{bit}"
                if not stack:
                    return flops, inversions, bit
                module, prefix, instance = stack.pop()
                child = self.modules[instance.master]
                bit = instance.pins[port][child.bits(port).index(bit)]
                continue

            # Output of a lower module
            instance, pin, child_bit = driver
            if instance.master in self.modules:
                stack.append((module, prefix, instance))
                module = self.modules[instance.master]
                prefix = prefix + instance.name + "/"
                bit = child_bit
                continue

            # Cells
            master = instance.master
            if self.is_scan_flop(master) and pin == "Q":
                name = prefix + instance.name
                if name in seen:
                    return flops, inversions, f"a loop through {name}"
                seen.add(name)
                flops.append(name)
                bit = instance.pins["SCD"][0] if instance.pins.get("SCD") else "<z>"
            elif re.match(r"sg13g2_(buf|dlygate)", master) and pin == "X":
                bit = instance.pins["A"][0]
            elif re.match(r"sg13g2_inv_", master) and pin == "Y":
                inversions += 1
                bit = instance.pins["A"][0]
            else:
                return flops, inversions, f"{master} {prefix}{instance.name} pin {pin}"


# ============================================================================
# Kit models
# ============================================================================

def kit_paths():
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    srams = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    return os.path.join(cells, "sg13g2_stdcell.v"), os.path.join(cells, "sg13g2_udp.v"), srams


def delayed_cell_models(source, target):
    # Each flip-flop drives Q after 0.1 ns. The clock tree and the clock gate
    # are zero-delay gates in Icarus, so a flop deep in the tree would
    # otherwise sample its neighbour's new Q in the same time step and a chain
    # would lose a bit.
    with open(source) as handle:
        text = handle.read()
    patched = 0

    def patch(match):
        nonlocal patched
        body = match.group(0)
        if "ihp_dff" not in body:
            return body
        body, count = re.subn(r"\bbuf\s*\(\s*Q\s*,", f"buf #({Q_DELAY}) (Q,", body)
        body, count_n = re.subn(r"\bnot\s*\(\s*Q_N\s*,", f"not #({Q_DELAY}) (Q_N,", body)
        patched += count + count_n
        return body

    text = re.sub(r"\bmodule\b.*?\bendmodule\b", patch, text, flags=re.S)
    if patched == 0:
        raise CheckFailure(f"no flip-flop output found to delay in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    return patched


# ============================================================================
# Netlists from databases
# ============================================================================

def netlist_from_database(database, target):
    if shutil.which("openroad") is None:
        raise CheckFailure("openroad is not installed")
    script = target + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {database}\nwrite_verilog {target}\n")
    with open(target + ".log", "w") as log:
        status = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(target):
        raise CheckFailure(f"openroad could not write {target}, see {target}.log")
    return target


# ============================================================================
# Self-test netlist
# ============================================================================

def swapped_netlist(design, text, module_name, chains, target):
    """Copy of the partition netlist with the scan inputs of two flops swapped."""
    module = design.modules[module_name]
    by_name = {instance.name: instance for instance in module.instances}
    first = chains[0][len(chains[0]) // 2]
    second = chains[1][len(chains[1]) // 3]
    edits = []
    for name, other in ((first, second), (second, first)):
        instance = by_name[name]
        statement = text[instance.start:instance.end]
        source = re.search(r"\.SCD\s*\(\s*([^)]*?)\s*\)", statement)
        other_statement = text[by_name[other].start:by_name[other].end]
        other_source = re.search(r"\.SCD\s*\(\s*([^)]*?)\s*\)", other_statement)
        new_statement = (statement[:source.start(1)] + other_source.group(1) +
                         statement[source.end(1):])
        edits.append((instance.start, instance.end, new_statement))
    for start, end, new_statement in sorted(edits, reverse=True):
        text = text[:start] + new_statement + text[end:]
    with open(target, "w") as handle:
        handle.write(text)
    return first, second


# ============================================================================
# Main
# ============================================================================

def arguments():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain")
    parser.add_argument("--level", choices=sorted(LEVELS), default="partition")
    parser.add_argument("--netlist", help="netlist or OpenDB database of the level (default: its final netlist)")
    parser.add_argument("--partition-netlist", default=PARTITION_NETLIST,
                        help="netlist of okbf_partition, for the top")
    parser.add_argument("--build", default=BUILD)
    # The arithmetic behind the flops switches with zero delay in Icarus and
    # costs far more events than the chains. A pattern that changes level
    # once in 64 bits on average still takes both edges through every flop
    # many times, and keeps a run at the top to a few minutes.
    parser.add_argument("--toggle", type=int, default=64,
                        help="the pattern changes level with a probability of 1/TOGGLE per bit")
    parser.add_argument("--self-test", action="store_true",
                        help="run on a copy of the partition netlist with two scan inputs swapped")
    options = parser.parse_args()
    if options.netlist is None:
        options.netlist = PARTITION_NETLIST if options.level == "partition" else TOP_NETLIST
    if options.level == "partition":
        options.partition_netlist = options.netlist
    return options


def read_design(options, netlists, work):
    cell_models, udp_models, sram_dir = kit_paths()
    for path in netlists + [BENCH, cell_models, udp_models]:
        if not os.path.isfile(path):
            raise CheckFailure(f"missing file {path}")

    # A placed or routed database is written out as Verilog first
    for index, path in enumerate(netlists):
        if path.endswith(".odb"):
            target = os.path.join(work, os.path.basename(path)[:-4] + ".v")
            netlists[index] = netlist_from_database(path, target)

    modules = {}
    texts = {}
    for path in netlists:
        found, text = read_modules(path)
        for name in found:
            texts[name] = (path, text)
        modules.update(found)
    for name in (LEVELS[options.level]["module"], "okbf_partition"):
        if name not in modules:
            raise CheckFailure(f"no module {name} in {', '.join(netlists)}")

    # SRAMs are not in any chain but must link
    sram_models = sorted({instance.master for module in modules.values()
                          for instance in module.instances
                          if instance.master.startswith("RM_IHPSG13")})
    sram_files = [os.path.join(sram_dir, name + ".v") for name in sram_models]
    sram_files += [os.path.join(sram_dir, name) for name in SRAM_CORES]
    for path in sram_files:
        if not os.path.isfile(path):
            raise CheckFailure(f"missing file {path}")

    design = Design(modules, read_cell_directions([cell_models] + sram_files))
    unknown = design.unknown_masters()
    if unknown:
        raise CheckFailure(f"no model for {', '.join(sorted(unknown))}")
    return design, texts, sram_files


def trace_chains(design, top, chains):
    failures = []
    traced = []
    owner = {}
    for chain in range(chains):
        flops, inversions, source = design.trace(top, f"scan_out[{chain}]")
        traced.append(len(flops))
        if source != f"scan_in[{chain}]":
            failures.append(f"chain {chain} traces back through {len(flops)} flops to {source}, "
                            f"not to scan_in[{chain}]")
        if inversions % 2:
            failures.append(f"chain {chain} inverts its data ({inversions} inverters)")
        for flop in flops:
            if flop in owner:
                failures.append(f"flop {flop} lies on chains {owner[flop]} and {chain}")
            owner[flop] = chain
    # Spare flops stay off the chains (specification, spare cells)
    flops = design.scan_flops(top)
    spares = [flop for flop in flops if flop.split("/")[-1].startswith("spare_")]
    for flop in spares:
        if flop in owner:
            failures.append(f"spare flop {flop} lies on chain {owner[flop]}")
    unchained = [flop for flop in flops if flop not in owner and flop not in spares]
    if unchained:
        failures.append(f"{len(unchained)} of {len(flops)} scan flops lie on no chain, "
                        f"for example {unchained[0]}")
    print(f"spares     {len(spares)} spare flops, off the chains")
    return traced, len(flops) - len(spares), len(owner), failures


def simulate(options, netlists, sram_files, work, bound):
    cell_models, udp_models, _ = kit_paths()
    models = os.path.join(work, "sg13g2_stdcell_q_delay.v")
    delayed_cell_models(cell_models, models)

    simulation = os.path.join(work, "scan.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "okbf_scan_tb", "-o", simulation]
    if options.level == "top":
        command.append("-DOKBF_SCAN_TOP")
    command += [BENCH] + netlists + [models, udp_models] + sram_files
    compile_log = os.path.join(work, "compile.log")
    with open(compile_log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.isfile(simulation):
        raise CheckFailure(f"iverilog failed, see {compile_log}")

    simulation_log = os.path.join(work, "sim.log")
    result = subprocess.run(["vvp", "-n", simulation, f"+bound={bound}", f"+toggle={options.toggle}"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(simulation_log, "w") as log:
        log.write(result.stdout)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or not any(line.startswith("BENCH DONE") for line in lines):
        raise CheckFailure(f"simulation did not finish, see {simulation_log}")

    results = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) length (\d+) checked (\d+) errors (\d+)", line)
        if match:
            results[int(match.group(1))] = tuple(int(value) for value in match.groups()[1:])
    return results, [line for line in lines if line.startswith("FAIL")]


def run(options):
    level = LEVELS[options.level]
    top = level["module"]
    work = os.path.join(options.build, options.level + ("_self_test" if options.self_test else ""))
    os.makedirs(work, exist_ok=True)

    # Tools and netlists
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            raise CheckFailure(f"{tool} is not installed")
    netlists = [options.netlist]
    if options.level == "top":
        netlists.append(options.partition_netlist)
    design, texts, sram_files = read_design(options, netlists, work)

    # Self-test copy
    if options.self_test:
        partition_chains = [design.trace("okbf_partition", f"scan_out[{chain}]")[0]
                            for chain in range(LEVELS["partition"]["chains"])]
        path, text = texts["okbf_partition"]
        bad = os.path.join(work, "okbf_partition_swapped.v")
        first, second = swapped_netlist(design, text, "okbf_partition", partition_chains, bad)
        print(f"self-test  scan inputs of {first} and {second} swapped")
        netlists = [bad if netlist == path else netlist for netlist in netlists]
        found, _ = read_modules(bad)
        design = Design({**design.modules, **found}, design.cells)

    print(f"level      {top}, {level['chains']} chains")
    for path in netlists:
        print(f"netlist    {os.path.relpath(path, ROOT)}")

    # Netlist trace
    traced, flop_count, chained, failures = trace_chains(design, top, level["chains"])

    # Simulation
    # A chain that shifts through more flops than its trace holds fails in any
    # case, so the longest trace bounds the search for the marker
    bound = max(traced) + 16
    results, bench_failures = simulate(options, netlists, sram_files, work, bound)
    failures += [line[len("FAIL  "):] for line in bench_failures]

    # Results
    print(f"{'chain':<7}{'netlist':>9}{'simulated':>11}{'checked':>9}{'errors':>8}")
    for chain in range(level["chains"]):
        length, checked, errors = results.get(chain, (0, 0, 0))
        print(f"{chain:<7}{traced[chain]:>9}{length if length else '-':>11}{checked:>9}{errors:>8}")
        if chain not in results:
            failures.append(f"chain {chain} has no result from the bench")
        elif length == 0:
            failures.append(f"chain {chain} never delivered the marker in {bound} shift cycles")
        elif length != traced[chain]:
            failures.append(f"chain {chain} shifts through {length} flops but its netlist trace "
                            f"holds {traced[chain]}")
        elif checked <= length:
            failures.append(f"chain {chain} checked {checked} bits, no more than its length")
        elif errors:
            failures.append(f"chain {chain} gave {errors} wrong or unknown bits")
    print(f"flops      {flop_count} scan flops, {chained} on chains, "
          f"pattern toggle 1/{options.toggle}")
    for failure in failures:
        fail(failure)
    return not failures


def main():
    options = arguments()
    try:
        passed = run(options)
    except (CheckFailure, OSError, ValueError, KeyError, IndexError) as error:
        fail(str(error))
        passed = False
    print(f"scan_shift: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
