#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
KIT_MODELS = os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell")
KIT_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
             "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLAVOURS = ("R", "L", "SL")
PHYSICAL = ["TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"]
MACRO_MODELS = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeregfile_64x64.sv"]
CHAINS = {"rmu_slice": 4, "rmu_walker": 4, "rmu_top": 32}
PARTITIONS = ("rmu_slice", "rmu_walker")

SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


# CELL MODELS
def models(work):
    """The kit's behavioural models for every flavour, and outlines of the physical cells.

    The kit's flops have no clock-to-output delay, so a flop behind more
    buffers of the tree would take its neighbour's new value. Each copy gives
    Q and QN 20 ps.
    """
    folder = os.path.join(work, "models")
    os.makedirs(folder, exist_ok=True)
    files = []
    for flavour in FLAVOURS:
        for name in KIT_FILES:
            source = os.path.join(KIT_MODELS, name)
            if not os.path.isfile(source):
                raise RuntimeError(f"no cell models {source}")
            text = open(source).read()
            text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            text = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #(0.02) (\2, ", text, flags=re.M)
            path = os.path.join(folder, name.replace("_RVT_", f"_{flavour}_"))
            open(path, "w").write(text)
            files.append(path)
    outlines = os.path.join(folder, "physical.v")
    with open(outlines, "w") as stream:
        for flavour in FLAVOURS:
            for cell in PHYSICAL:
                stream.write(f"module {cell}_ASAP7_75t_{flavour};\nendmodule\n")
    return files + [outlines]


# CHAIN TRACE
class Level:
    def __init__(self, module, blocks):
        self.module = module
        self.blocks = blocks        # {cell: {bit: chain}} of hardened blocks
        self.cells = {name: (cell, pins) for cell, name, pins in module.instances}
        self.loads = {}
        self.nets = {}
        for cell, name, pins in module.instances:
            width = self.widths(cell)
            for pin, bits in pins.items():
                names = self.pin_bits(pin, len(bits), width.get(pin))
                for pin_bit, net in zip(names, bits):
                    self.nets[(name, pin_bit)] = net
                    self.loads.setdefault(net, []).append((name, pin_bit))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("=", left))

    def widths(self, cell):
        return self.blocks[cell]["ranges"] if cell in self.blocks else {}

    @staticmethod
    def pin_bits(pin, count, bounds):
        if bounds:
            return [f"{pin}[{index}]" for index in netlist.span(*bounds)]
        return [pin] if count == 1 else [f"{pin}[{index}]" for index in range(count - 1, -1, -1)]

    def output(self, name, pin):
        return self.nets.get((name, pin))

    def successors(self, net, inverted=0, depth=0):
        """Scan inputs that the net reaches through buffers and inverters: (kind, where, inverted)"""
        found = []
        match = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if match and self.module.direction(net) == "output":
            found.append(("out", int(match.group(1)), inverted))
        if depth > 64:
            return found
        for name, pin in self.loads.get(net, []):
            if name == "=":
                found += self.successors(pin, inverted, depth + 1)
                continue
            cell = self.cells[name][0]
            block_pin = re.fullmatch(r"scan_in\[(\d+)\]", pin)
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inverted))
            elif cell in self.blocks and block_pin:
                found.append(("block", (name, int(block_pin.group(1))), inverted))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pin == "A" and self.output(name, "Y"):
                found += self.successors(self.output(name, "Y"), inverted ^ bool(INVERTER.match(cell)), depth + 1)
        return found

    def chain(self, bit):
        """{length, inverted, end, flops, error} of the chain from scan_in[bit]"""
        net = f"scan_in[{bit}]"
        length = 0
        inverted = 0
        flops = []
        seen = set()
        while True:
            steps = self.successors(net)
            if len(steps) != 1:
                where = "nowhere" if not steps else "to " + ", ".join(str(step[1]) for step in steps[:3])
                return {"length": length, "inverted": inverted, "end": None, "flops": flops,
                        "error": f"after {length} flops the chain from scan_in[{bit}] goes {where}"}
            kind, where, flip = steps[0]
            inverted ^= flip
            if kind == "out":
                return {"length": length, "inverted": inverted, "end": where, "flops": flops,
                        "error": None if where == bit else f"scan_in[{bit}] ends on scan_out[{where}]"}
            if where in seen:
                return {"length": length, "inverted": inverted, "end": None, "flops": flops,
                        "error": f"the chain from scan_in[{bit}] loops at {where}"}
            seen.add(where)
            if kind == "flop":
                length += 1
                inverted ^= 1
                flops.append(where)
                net = self.output(where, "QN")
            else:
                name, index = where
                inner = self.blocks[self.cells[name][0]]["chains"].get(index)
                if inner is None or inner["error"]:
                    return {"length": length, "inverted": inverted, "end": None, "flops": flops,
                            "error": f"{name} has no whole chain {index}"}
                length += inner["length"]
                inverted ^= inner["inverted"]
                net = self.output(name, f"scan_out[{inner['end']}]")
            if net is None:
                return {"length": length, "inverted": inverted, "end": None, "flops": flops,
                        "error": f"after {length} flops the chain from scan_in[{bit}] has no output"}

    def chains(self):
        width = len(next(bits for direction, name, bits in self.module.ports if name == "scan_in"))
        return {bit: self.chain(bit) for bit in range(width)}


def trace(path, top, blocks):
    modules = netlist.read(path)
    if top not in modules:
        raise RuntimeError(f"{path} holds no module {top}")
    module = modules[top]
    inner = [cell for cell, name, pins in module.instances if cell in modules and cell != top]
    if inner:
        raise RuntimeError(f"{path} is hierarchical ({inner[0]}); the trace reads flat netlists")
    if not any(name == "scan_in" for direction, name, bits in module.ports):
        raise RuntimeError(f"{top} has no port scan_in")
    level = Level(module, blocks)
    return module, level, level.chains()


# STIMULUS
def stream(chain, cycles, segment):
    """Zeros, ones, 0011 and a pseudo-random run, each long enough to cross the chain"""
    state = 0xACE1 ^ (chain * 0x3A5)
    bits = []
    for cycle in range(cycles):
        part, step = divmod(cycle, segment)
        if part == 0:
            bits.append(0)
        elif part == 1:
            bits.append(1)
        elif part == 2:
            bits.append((step // 2) % 2)
        else:
            state = ((state >> 1) ^ (-(state & 1) & 0xB400)) & 0xFFFF
            bits.append(state & 1)
    return bits


def bench(module, cycles, path):
    connections = []
    for direction, name, bits in module.ports:
        if name in ("clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "output":
            connections.append(f".{name}()")
        elif name in ("scan_en", "test_mode", "rst_n"):
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({{{len(bits)}{{1'b0}}}})")
    width = len(next(bits for direction, name, bits in module.ports if name == "scan_in"))
    lines = [
        "`timescale 1ns/10ps",
        "module scan_shift_tb;",
        f"  reg clk = 1'b0;",
        f"  reg [{width - 1}:0] scan_in = {width}'d0;",
        f"  wire [{width - 1}:0] scan_out;",
        f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer response;",
        "",
        f"  {module.name} dut (",
        "    " + ",\n    ".join(connections),
        "  );",
        "",
        "  // Shift mode is held. Each cycle loads a bit, clocks it and records the outputs.",
        "  initial begin",
        "    $readmemb(\"stimulus.txt\", stimulus);",
        "    response = $fopen(\"response.txt\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      scan_in = stimulus[cycle];",
        "      #5 clk = 1'b1;",
        "      #5 clk = 1'b0;",
        "      $fdisplay(response, \"%b\", scan_out);",
        "    end",
        "    $fclose(response);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    open(path, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=list(CHAINS))
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="final netlist of a hardened block, for the top")
    parser.add_argument("--work", default=None)
    parser.add_argument("--timeout", type=int, default=7200)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work or f"build/targets/scan/{arguments.level}")
    os.makedirs(work, exist_ok=True)
    label = f"scan shift of {arguments.level}"

    def cannot(reason):
        print(f"FAIL  {label}: cannot run ({reason})")
        sys.exit(1)

    # Chains, as the netlists wire them
    block_paths = dict(entry.split("=", 1) for entry in arguments.block)
    if arguments.level == "rmu_top" and set(block_paths) != set(PARTITIONS):
        cannot("the top needs --block rmu_slice=NETLIST and --block rmu_walker=NETLIST")
    for path in [arguments.netlist] + list(block_paths.values()):
        if not os.path.isfile(path):
            cannot(f"{path} is missing")
    try:
        blocks = {}
        for name, path in block_paths.items():
            module, level, chains = trace(path, name, {})
            blocks[name] = {"chains": chains, "ranges": module.ranges, "path": path}
        module, level, chains = trace(arguments.netlist, arguments.level, blocks)
    except (RuntimeError, ValueError, KeyError, StopIteration) as error:
        cannot(f"the netlist could not be read: {error}")

    failures = []
    if len(chains) != CHAINS[arguments.level]:
        failures.append(f"{len(chains)} chains, wants {CHAINS[arguments.level]}")
    for bit, chain in chains.items():
        if chain["error"]:
            failures.append(chain["error"])
        elif chain["length"] == 0:
            failures.append(f"scan_in[{bit}] reaches scan_out[{bit}] through no flop")
    chained = {flop for chain in chains.values() for flop in chain["flops"]}
    scan_flops = {name for cell, name, pins in module.instances if SCAN_FLOP.match(cell)}
    plain_flops = [name for cell, name, pins in module.instances if FLOP.match(cell) and not SCAN_FLOP.match(cell)]
    if scan_flops - chained:
        failures.append(f"{len(scan_flops - chained)} scan flops on no chain, such as {sorted(scan_flops - chained)[0]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")

    # SIMULATION
    longest = max([chain["length"] for chain in chains.values()] + [1])
    segment = longest + 8
    cycles = 4 * segment
    streams = {bit: stream(bit, cycles, segment) for bit in chains}
    width = len(chains)
    with open(os.path.join(work, "stimulus.txt"), "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(streams[bit][cycle]) for bit in reversed(range(width))) + "\n")
    bench(module, cycles, os.path.join(work, "scan_shift_tb.v"))
    try:
        sources = models(work)
    except RuntimeError as error:
        cannot(str(error))
    sources += [os.path.join(ROOT, path) for path in MACRO_MODELS]
    sources += [os.path.abspath(path) for path in block_paths.values()]
    sources += [os.path.abspath(arguments.netlist), os.path.join(work, "scan_shift_tb.v")]
    response = os.path.join(work, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    log = os.path.join(work, "sim.log")
    try:
        with open(log, "w") as stream_out:
            build = subprocess.run(["iverilog", "-g2012", "-o", os.path.join(work, "sim.vvp"), "-s", "scan_shift_tb"]
                                   + sources, cwd=work, stdout=stream_out, stderr=subprocess.STDOUT, timeout=arguments.timeout)
            if build.returncode != 0:
                cannot(f"iverilog stopped; see {log}")
            run = subprocess.run(["vvp", "-n", os.path.join(work, "sim.vvp")], cwd=work, stdout=stream_out,
                                 stderr=subprocess.STDOUT, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        cannot(f"the simulation took over {arguments.timeout} s")
    rows = open(response).read().split() if os.path.exists(response) else []
    if run.returncode != 0 or len(rows) != cycles or any(len(row) != width for row in rows):
        cannot(f"the simulation gave {len(rows)} of {cycles} cycles; see {log}")

    # Each output must be its input, as many cycles later as the chain has flops
    shifted = 0
    for bit, chain in chains.items():
        column = "".join(row[width - 1 - bit] for row in rows)
        sent = "".join(str(value) for value in streams[bit])
        flipped = sent.translate(str.maketrans("01", "10"))
        if chain["error"] or chain["length"] == 0:
            # Seen from outside, whatever the wiring
            delays = [delay for delay in range(cycles - segment)
                      if column[delay:] in (sent[:cycles - delay], flipped[:cycles - delay])]
            failures.append(f"in simulation chain {bit} "
                            + (f"follows its input {delays[0] + 1} flops late" if delays else "follows its input at no delay"))
            continue
        delay = chain["length"] - 1
        expected = (flipped if chain["inverted"] else sent)[:cycles - delay]
        wrong = [cycle for cycle in range(delay, cycles) if column[cycle] != expected[cycle - delay]]
        if wrong:
            got = column[wrong[0]]
            failures.append(f"chain {bit} ({chain['length']} flops) gave {'X' if got in 'xXzZ' else got} "
                            f"in cycle {wrong[0]} and {len(wrong) - 1} more wrong bits")
        else:
            shifted += 1
    lengths = "/".join(str(chain["length"]) for chain in chains.values())
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict}  {label}: {shifted} of {len(chains)} chains shift {cycles} cycles of flush and pattern "
          f"unchanged (flops {lengths})" + (f"; {'; '.join(failures[:6])}" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
