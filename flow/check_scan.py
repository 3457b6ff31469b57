import argparse
import os
import random
import re
import subprocess
import time

from netlist_sim import compile_bench, fail, module_ports, run_bench

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["tl_link", "tl_port"])
parser.add_argument("--database", required=True)
parser.add_argument("--stitch-log", required=True)
parser.add_argument("--partition-database")
parser.add_argument("--partition-stitch-log")
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--compared", type=int, default=100)
arguments = parser.parse_args()
os.makedirs(arguments.out, exist_ok=True)
start = time.time()


# chain lengths and end cells as the stitch reported them
def stitched_chains(log):
    chains = {}
    pattern = re.compile(r"^scan_stitch: chain (\d+) (\w+) (\d+) flops, (\w+) at scan_out, ")
    with open(log) as lines:
        for line in lines:
            found = pattern.match(line)
            if found:
                index, domain, length, end = found.groups()
                # each SDFH inverts, and so does an inverter at scan_out
                inversions = int(length) + (1 if end.startswith("INV") else 0)
                chains[int(index)] = (domain, int(length), inversions % 2 == 1)
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{log}: chains {sorted(chains)} are not numbered from 0 without a gap")
    return chains


def write_netlist(database, netlist):
    script = f"{arguments.out}/write_netlist.tcl"
    with open(script, "w") as text:
        text.write(f"read_db {database}\nwrite_verilog {netlist}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stdout + result.stderr)
        fail(f"openroad could not write {netlist} from {database}")


# every scan register of a netlist must lie on one of its chains
def count_registers(netlist, chains):
    registers = {}
    with open(netlist) as lines:
        for line in lines:
            found = re.match(r"^\s*((?:SDFH|DFF|DHL|DLL)\w*) ", line)
            if found:
                kind = "scan" if found.group(1).startswith("SDFH") else "other"
                registers[kind] = registers.get(kind, 0) + 1
    stitched = sum(length for domain, length, inverted in chains.values())
    if registers.get("scan", 0) != stitched:
        fail(f"{netlist}: {registers.get('scan', 0)} scan registers, {stitched} on the stitched chains")
    print(f"  {os.path.basename(netlist)}: {stitched} scan registers, all on chains, "
          f"{registers.get('other', 0)} other registers")


for source in [arguments.database, arguments.stitch_log] + arguments.cells + arguments.macros:
    if not os.path.isfile(source):
        fail(f"{source} is missing")

# expected chains: the level's own, and at the top each partition's chains at
# the bits after the top's own chains, ten for each partition (integration notes, section Scan)
own = stitched_chains(arguments.stitch_log)
expected = {index: (f"chain {index} {domain}",) + chain[1:]
            for index, chain in own.items() for domain in [chain[0]]}
netlist = f"{arguments.out}/netlist.v"
write_netlist(arguments.database, netlist)
count_registers(netlist, own)
sources = [netlist]
if arguments.level == "tl_port":
    if not (arguments.partition_database and arguments.partition_stitch_log):
        fail("the top needs the partition's database and stitch log")
    inner = stitched_chains(arguments.partition_stitch_log)
    for link in range(4):
        for index, (domain, length, inverted) in inner.items():
            expected[len(own) + len(inner) * link + index] = (f"u_link{link} chain {index} {domain}",
                                                             length, inverted)
    partition = f"{arguments.out}/partition.v"
    write_netlist(arguments.partition_database, partition)
    count_registers(partition, inner)
    sources.append(partition)
sources += arguments.cells + arguments.macros

ports = module_ports(netlist, arguments.level)
widths = {name: width for direction, name, width in ports}
chains = widths.get("scan_in", 0)
if widths.get("scan_out") != chains or sorted(expected) != list(range(chains)):
    fail(f"{chains} scan_in bits, {widths.get('scan_out')} scan_out bits and "
         f"{len(expected)} stitched chains do not agree")

# a random pattern on every chain, long enough to fill the longest and then
# compare the given number of bits on each
cycles = max(length for name, length, inverted in expected.values()) + arguments.compared
generator = random.Random(7)
patterns = [[generator.randrange(2) for index in range(chains)] for cycle in range(cycles)]
with open(f"{arguments.out}/patterns.mem", "w") as text:
    for pattern in patterns:
        text.write("".join(str(bit) for bit in reversed(pattern)) + "\n")

# bench: shift mode, both clocks at 10 ns; a new bit goes in at each falling
# edge, after scan_out has been sampled
lines = ["`timescale 1ps/1ps", "module scan_bench;"]
connections = []
for direction, name, width in ports:
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if direction == "output":
        lines.append(f"  wire {vector}{name};")
    elif name in ("scan_en", "scan_mode", "rst_n", "ring_rst_n"):
        lines.append(f"  reg {name} = 1'b1;")
    else:
        lines.append(f"  reg {vector}{name} = {width}'d0;")
    connections.append(f".{name}({name})")
lines.append(f"  {arguments.level} dut ({', '.join(connections)});")
lines.append(f"""
  reg [{chains - 1}:0] patterns [0:{cycles - 1}];
  integer cycle;

  always begin
    #5000 clk = 1'b1;
    ring_clk = 1'b1;
    #5000 clk = 1'b0;
    ring_clk = 1'b0;
  end

  initial begin
    $readmemb("{os.path.abspath(arguments.out)}/patterns.mem", patterns);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $display("SCAN %0d %b", cycle, scan_out);
      scan_in = patterns[cycle];
    end
    @(negedge clk);
    $display("SCAN %0d %b", cycle, scan_out);
    $finish;
  end
endmodule""")
bench = f"{arguments.out}/bench.v"
with open(bench, "w") as text:
    text.write("\n".join(lines) + "\n")

written = time.time()
compile_bench([bench] + sources, "scan_bench", f"{arguments.out}/bench.vvp", f"{arguments.out}/compile.log")
compiled = time.time()
output = run_bench(f"{arguments.out}/bench.vvp", f"{arguments.out}/simulation.log", timeout=1200)
finished = time.time()

# observed[c] is scan_out before the edge that takes patterns[c], so a chain of
# length n gives observed[c] = patterns[c - n]
observed = {}
for line in output:
    found = re.match(rf"^SCAN (\d+) ([01xz]{{{chains}}})$", line)
    if found:
        observed[int(found.group(1))] = found.group(2)[::-1]
        continue
    if re.match(r"^\S+: \$finish called at \d+ \(1ps\)$", line):
        continue
    fail(f"unparsed simulation line: {line}")
if sorted(observed) != list(range(cycles + 1)):
    fail("the simulation did not report every shift cycle")


def matches(bit, length, inverted):
    for cycle in range(length, cycles + 1):
        value = observed[cycle][bit]
        if value not in "01" or int(value) != patterns[cycle - length][bit] ^ inverted:
            return False
    return True


failures = []
for bit in range(chains):
    name, length, inverted = expected[bit]
    polarity = "inverting" if inverted else "non-inverting"
    if matches(bit, length, inverted):
        print(f"  scan_in[{bit}] {name}: {length} registers, {polarity}, "
              f"{cycles + 1 - length} bits compared")
        continue
    seen = [f"{other} registers {'inverting' if flip else 'non-inverting'}"
            for other in range(1, cycles - 16) for flip in (False, True) if matches(bit, other, flip)]
    unknown = sum(1 for cycle in range(cycles + 1) if observed[cycle][bit] not in "01")
    print(f"  scan_in[{bit}] {name}: expected {length} registers {polarity}, "
          f"seen {', '.join(seen) or 'no match'}, {unknown} unknown samples")
    failures.append(bit)

print(f"{arguments.level}: {chains} chains shifted {cycles} cycles at 10 ns; netlists "
      f"{written - start:.0f} s, compile {compiled - written:.0f} s, run {finished - compiled:.0f} s")
if failures:
    fail(f"{arguments.level}: scan_in bits {failures} do not shift as stitched")
print(f"pass {arguments.level}: every chain shifts its pattern to scan_out")
