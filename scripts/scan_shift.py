#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

PERIOD_NS = 10
PATTERN_BITS = 128
MINIMUM_MATCH = 64

# The kit's flops hold their state in a table primitive that switches at once, so a flop behind a deeper
# clock buffer chain would take its neighbour's new output on the same edge. Each one is rebuilt as an
# edge-triggered block of the same function, whose update the simulator defers until every clock has settled.
FLOP_PRIMITIVE = re.compile(r"^(\s*)altos_dff \((\w+), \w+, (\w+), (\w+), \w+\);", re.MULTILINE)
FLOP_BLOCK = r"\1reg \2_state;\n\1always @(posedge \3) \2_state <= \4;\n\1assign \2 = \2_state;"

# the kit's models carry timing checks that the simulator skips, and written netlists leave out
# unconnected output pins
VERILATOR_WAIVERS = ["-Wno-SPECIFYIGN", "-Wno-PINMISSING"]


class Chain:
    def __init__(self, index, domain, length, inversions, scan_in, scan_out):
        self.index = index
        self.domain = domain
        self.length = length
        self.inversions = inversions
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.flops = []

    @property
    def parity(self):
        return self.inversions % 2


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 7:
            chains.append(Chain(int(fields[1]), fields[2], int(fields[3]), int(fields[4]), fields[5], fields[6]))
        elif len(fields) == 2 and fields[0].isdigit() and chains:
            chains[-1].flops.append((int(fields[0]), fields[1]))
        else:
            raise SystemExit("FAIL %s line %d is not a chain or flop line: %s" % (path, number, line))
    if not chains:
        raise SystemExit("FAIL %s holds no chains" % path)
    return chains


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(top), text, re.MULTILINE)
    if not start:
        raise SystemExit("FAIL %s has no module %s" % (path, top))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    widths = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.MULTILINE):
        ports.append((direction, name))
        widths[name] = abs(int(msb) - int(lsb)) + 1 if msb else 1
    cells = {}
    connected = set()
    for cell, name, empty in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\))?", body, re.MULTILINE):
        if cell not in ("module", "input", "output", "wire"):
            cells[name.lstrip("\\")] = cell
            if not empty:
                connected.add(cell)
    # a spare flop is free while its clock pin sits on a tie cell's net
    tied = set(re.findall(r"^\s*TIE(?:LO|HI)\w*\s+\S+\s*\(\s*\.[HL]\(([^()]+)\)", body, re.MULTILINE))
    free_spares = set()
    for cell, name, clock in re.findall(r"^\s*(SDF\w+)\s+(spare_\w+)\s*\([^;]*?\.CLK\(([^()]+)\)", body, re.MULTILINE):
        if clock.strip() in tied:
            free_spares.add(name)
    return ports, widths, cells, connected, free_spares


# cells without pins (taps, fillers, decaps) have no kit model, so they get an empty one
def write_physical_cells(cells, connected, model_files, work):
    modeled = set()
    for path in model_files:
        modeled.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    missing = sorted(set(cells.values()) - modeled)
    unmodeled = [cell for cell in missing if cell in connected]
    if unmodeled:
        raise SystemExit("FAIL no model for %s" % " ".join(unmodeled))
    path = work / "physical_cells.v"
    path.write_text("".join("module %s;\nendmodule\n" % cell for cell in missing))
    return path


def check_report(chains, cells, free_spares):
    problems = []
    listed = set()
    for index, chain in enumerate(chains):
        if chain.index != index:
            problems.append("chain %d is listed in place of chain %d" % (chain.index, index))
        if chain.scan_in != "scan_in[%d]" % index or chain.scan_out != "scan_out[%d]" % index:
            problems.append("chain %d runs from %s to %s" % (chain.index, chain.scan_in, chain.scan_out))
        if len(chain.flops) != chain.length:
            problems.append("chain %d lists %d flops for a length of %d" % (chain.index, len(chain.flops), chain.length))
        if [position for position, name in chain.flops] != list(range(len(chain.flops))):
            problems.append("chain %d positions are not 0 to %d in order" % (chain.index, len(chain.flops) - 1))
        for position, name in chain.flops:
            if name in listed:
                problems.append("chain %d position %d: %s is in another chain too" % (chain.index, position, name))
            elif name not in cells:
                problems.append("chain %d position %d: no instance %s in the netlist" % (chain.index, position, name))
            elif not cells[name].startswith("SDF"):
                problems.append("chain %d position %d: %s is a %s, not a scan flop" % (chain.index, position, name, cells[name]))
            listed.add(name)
    # spare flops join a chain only when an ECO puts them to use
    unlisted = sorted(name for name, cell in cells.items()
                      if cell.startswith("SDF") and name not in listed and name not in free_spares)
    for name in unlisted[:10]:
        problems.append("scan flop %s is in no chain" % name)
    if len(unlisted) > 10:
        problems.append("%d more scan flops are in no chain" % (len(unlisted) - 10))
    return problems


# a chain-numbered header, then pseudo-random bits seeded by the chain number
def chain_stream(index, size, header_bits):
    header = [1, 1, 0, 0] + [(index >> bit) & 1 for bit in reversed(range(header_bits))]
    generator = random.Random(1000 + index)
    return (header + [generator.getrandbits(1) for _ in range(size)])[:size]


def write_models(cell_models, work):
    text = "".join(Path(path).read_text() for path in cell_models)
    text, count = FLOP_PRIMITIVE.subn(FLOP_BLOCK, text)
    if count == 0:
        raise SystemExit("FAIL no flop primitive found in %s" % " ".join(cell_models))
    path = work / "cells.v"
    path.write_text(text)
    return path


def write_bench(work, top, ports, width, cycles, streams):
    rows = []
    for cycle in range(cycles):
        rows.append("".join(str(streams[chain][cycle]) for chain in reversed(range(width))))
    (work / "stream.mem").write_text("\n".join(rows) + "\n")

    connections = []
    for direction, name in ports:
        if name in ("clk_scan", "scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        # the resets stay deasserted: their synchronizers are outside the chains and settle in the first cycles
        elif name.startswith("rst_") or name in ("scan_en", "scan_mode"):
            value = "'1"
        else:
            value = "'0"
        connections.append("    .%s(%s)" % (name, value))

    bench = """`timescale 1ns/10ps
module scan_shift_tb;
  logic clk_scan = 1'b0;
  logic [{msb}:0] scan_in;
  wire [{msb}:0] scan_out;
  logic [{msb}:0] stream [0:{last}];
  integer samples;

  {top} dut (
{connections}
  );

  always #{half} clk_scan = ~clk_scan;

  // scan_in changes and scan_out is sampled on the falling edge, away from the shift edge
  initial begin
    $readmemb("{stream}", stream);
    samples = $fopen("{samples}", "w");
    scan_in = stream[0];
    for (int cycle = 1; cycle <= {cycles}; cycle++) begin
      @(negedge clk_scan);
      $fdisplay(samples, "%b", scan_out);
      if (cycle < {cycles}) scan_in = stream[cycle];
    end
    $fclose(samples);
    $finish;
  end
endmodule
""".format(msb=width - 1, last=cycles - 1, top=top, connections=",\n".join(connections), half=PERIOD_NS // 2,
           stream=(work / "stream.mem").resolve(), samples=(work / "scan_out.txt").resolve(), cycles=cycles)
    path = work / "scan_shift_tb.sv"
    path.write_text(bench)
    return path


def run_logged(command, log, cwd=None):
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd).returncode
        except OSError as error:
            stream.write("%s\n" % error)
            return 1


def log_tail(log, lines=20):
    return "\n".join(Path(log).read_text(errors="replace").splitlines()[-lines:])


def as_number(bits):
    return int("".join(str(bit) for bit in reversed(bits)), 2)


# observed bit k is scan_out after shift edge k; a chain of length L shows stream bit k - L there
def explain(observed, streams, cycles):
    for source, stream in enumerate(streams):
        pattern = as_number(stream)
        for delay in range(1, cycles - MINIMUM_MATCH + 2):
            window = ((1 << (cycles + 1)) - 1) ^ ((1 << delay) - 1)
            for polarity in (0, 1):
                if ((observed ^ (pattern << delay) ^ (window if polarity else 0)) & window) == 0:
                    return source, delay, polarity
    return None


def judge(chains, streams, samples, cycles):
    width = len(chains)
    failures = 0
    for chain in chains:
        column = [0] + [int(row[width - 1 - chain.index]) for row in samples]
        observed = as_number(column)
        expected = [0] * chain.length + [bit ^ chain.parity for bit in streams[chain.index]]
        window = column[chain.length:cycles + 1]
        wanted = expected[chain.length:cycles + 1]
        polarity = "inverted" if chain.parity else "true"
        title = "chain %d (%s, %d flops)" % (chain.index, chain.domain, chain.length)
        if window == wanted:
            print("PASS %s: own pattern after %d cycles, %s" % (title, chain.length, polarity))
            continue
        failures += 1
        wrong = sum(1 for seen, want in zip(window, wanted) if seen != want)
        if len(set(window)) == 1:
            print("FAIL %s: %s stuck at %d" % (title, chain.scan_out, window[0]))
            continue
        found = explain(observed, streams, cycles)
        if found is None:
            print("FAIL %s: %s matches no chain's pattern (%d of %d bits wrong)" % (title, chain.scan_out, wrong, len(window)))
            continue
        source, delay, seen_polarity = found
        owner = "its own" if source == chain.index else "chain %d's" % source
        parts = ["shows %s pattern after %d cycles" % (owner, delay)]
        if delay != chain.length:
            parts.append("for a length of %d" % chain.length)
        if seen_polarity != chain.parity:
            parts.append("%s where %d inversions make it %s" % ("inverted" if seen_polarity else "true", chain.inversions, polarity))
        print("FAIL %s: %s %s" % (title, chain.scan_out, ", ".join(parts)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist and compare it with the chain report.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the stitch stage")
    parser.add_argument("--work", required=True, help="folder for the generated testbench and the build")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--top", default="bia_slice")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--verilator", default="verilator")
    options = parser.parse_args()

    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    (work / "scan_out.txt").unlink(missing_ok=True)

    chains = read_chains(options.chains)
    ports, widths, cells, connected, free_spares = read_netlist(options.netlist, options.top)
    for name in ("clk_scan", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if name not in widths:
            raise SystemExit("FAIL %s has no port %s" % (options.netlist, name))
    for name in ("scan_in", "scan_out"):
        if widths[name] != len(chains):
            raise SystemExit("FAIL %s has %d bits for %d chains" % (name, widths[name], len(chains)))

    problems = check_report(chains, cells, free_spares)
    for problem in problems:
        print("FAIL report: %s" % problem)

    # every stream outlasts the longest chain by a whole pattern
    cycles = max(chain.length for chain in chains) + PATTERN_BITS
    header_bits = max(4, (len(chains) - 1).bit_length())
    streams = [chain_stream(chain.index, cycles, header_bits) for chain in chains]

    models = write_models(options.cell_models, work)
    physical = write_physical_cells(cells, connected, options.cell_models + options.macro_models, work)
    bench = write_bench(work, options.top, ports, len(chains), cycles, streams)

    # build
    start = time.monotonic()
    shutil.rmtree(work / "obj", ignore_errors=True)
    command = [options.verilator, "--binary", "--timing", "-j", str(options.jobs), "--output-split", "20000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1", *VERILATOR_WAIVERS, "--top-module", "scan_shift_tb", "--Mdir", str(work / "obj"), "-o", "scan_shift",
               str(bench), str(models), str(physical), *options.macro_models, options.netlist]
    if run_logged(command, work / "build.log") != 0:
        print(log_tail(work / "build.log"))
        raise SystemExit("FAIL scan shift: the build failed, see %s" % (work / "build.log"))
    built = time.monotonic()
    binary = work / "obj" / "scan_shift"

    # shift
    if run_logged([str(binary.resolve())], work / "run.log", cwd=work) != 0:
        print(log_tail(work / "run.log"))
        raise SystemExit("FAIL scan shift: the simulation failed, see %s" % (work / "run.log"))
    finished = time.monotonic()
    samples = (work / "scan_out.txt").read_text().split() if (work / "scan_out.txt").exists() else []
    if len(samples) != cycles or any(len(row) != len(chains) or set(row) - set("01") for row in samples):
        raise SystemExit("FAIL scan shift: %d of %d samples of 0 and 1 in %s" % (len(samples), cycles, work / "scan_out.txt"))
    print("scan shift: %d chains, %d cycles at %d ns; build %.0f s, simulation %.0f s"
          % (len(chains), cycles, PERIOD_NS, built - start, finished - built))

    failures = judge(chains, streams, samples, cycles)
    flops = sum(chain.length for chain in chains)
    if failures or problems:
        print("FAIL scan shift: %d of %d chains wrong, %d report problems" % (failures, len(chains), len(problems)))
        return 1
    print("PASS scan shift: %d chains, %d flops" % (len(chains), flops))
    return 0


if __name__ == "__main__":
    sys.exit(main())
