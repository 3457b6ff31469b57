import argparse
import os
import re
import time

from netlist_sim import compile_bench, fail, module_ports, run_bench

parser = argparse.ArgumentParser()
parser.add_argument("level", choices=["tl_link", "tl_port"])
parser.add_argument("--netlist", required=True)
parser.add_argument("--partition", help="the partition's netlist, for the top's black boxes")
parser.add_argument("--cells", nargs="+", required=True)
parser.add_argument("--macros", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--reset-ns", type=int, default=80)
parser.add_argument("--run-ns", type=int, default=3000)
arguments = parser.parse_args()

# control outputs of each level; data, tags and sequence numbers may stay unknown
links = range(4)
control = {
    "tl_link": ["lnk_tx_valid", "lnk_tx_kind", "lnk_rx_credit", "top_tx_credit", "top_rx_valid",
                "top_rx_update[22]", "top_link_up", "top_link_failed", "top_window_empty",
                "lnk_port_up", "top_partition_up", "ring_out_valid", "ring_out_sof"],
    "tl_port": ["fab_tx_ready", "fab_rx_valid"]
               + [f"lnk{link}_tx_valid" for link in links]
               + [f"lnk{link}_tx_kind" for link in links]
               + [f"lnk{link}_rx_credit" for link in links]
               + [f"lnk{link}_port_up" for link in links]
               + ["ring_out_valid", "ring_out_sof"],
}[arguments.level]

sources = [arguments.netlist] + arguments.cells + arguments.macros
if arguments.level == "tl_port":
    if not arguments.partition:
        fail("the top needs the partition's netlist")
    sources.append(arguments.partition)
for source in sources:
    if not os.path.isfile(source):
        fail(f"{source} is missing")

ports = module_ports(arguments.netlist, arguments.level)
outputs = {name for direction, name, width in ports if direction == "output"}
for signal in control:
    if signal.split("[")[0] not in outputs:
        fail(f"{arguments.netlist}: control output {signal} is not a port of {arguments.level}")

if arguments.level == "tl_port":
    module_ports(arguments.partition, "tl_link")

# bench: idle inputs, both resets asserted from time 0, then released together
lines = ["`timescale 1ps/1ps", "module reset_x_bench;"]
connections = []
for direction, name, width in ports:
    vector = f"[{width - 1}:0] " if width > 1 else ""
    if direction == "output":
        lines.append(f"  wire {vector}{name};")
    elif name in ("clk", "ring_clk", "rst_n", "ring_rst_n"):
        lines.append(f"  reg {name} = 1'b0;")
    else:
        idle = f"{{{width}{{1'b1}}}}" if name.endswith("_ready") else f"{width}'d0"
        lines.append(f"  reg {vector}{name} = {idle};")
    connections.append(f".{name}({name})")
lines.append(f"  {arguments.level} dut ({', '.join(connections)});")
lines.append("""
  always begin
    #454 clk = 1'b1;
    #455 clk = 1'b0;
  end

  always begin
    #5000 ring_clk = 1'b1;
    #5000 ring_clk = 1'b0;
  end

  reg checking = 1'b0;
  integer core_samples = 0;
  integer ring_samples = 0;
  integer unknown_at_start = 0;
""")
for index, signal in enumerate(control):
    lines.append(f"  integer unknown_{index} = 0;")
    lines.append(f"  time first_{index} = 0;")
sample = []
for index, signal in enumerate(control):
    sample.append(f"""    if ((^{signal}) === 1'bx) begin
      if (unknown_{index} == 0)
        first_{index} = $time;
      unknown_{index} = unknown_{index} + 1;
    end""")
lines.append("  task sample;\n  begin\n" + "\n".join(sample) + "\n  end\n  endtask")
lines.append(f"""
  always @(negedge clk)
    if (checking) begin
      core_samples = core_samples + 1;
      sample;
    end

  always @(negedge ring_clk)
    if (checking) begin
      ring_samples = ring_samples + 1;
      sample;
    end

  initial begin
    #1;""" + "".join(f"""
    if ((^{signal}) === 1'bx)
      unknown_at_start = unknown_at_start + 1;""" for signal in control) + f"""
    #{arguments.reset_ns * 1000 + 199};
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    #{arguments.run_ns * 1000};""")
for index, signal in enumerate(control):
    lines.append(f'    $display("RESET_X output {signal} unknown %0d first %0t", unknown_{index}, first_{index});')
lines.append("""    $display("RESET_X samples clk %0d ring_clk %0d unknown at start %0d", core_samples, ring_samples, unknown_at_start);
    $finish;
  end
endmodule""")

os.makedirs(arguments.out, exist_ok=True)
bench = f"{arguments.out}/bench.v"
with open(bench, "w") as text:
    text.write("\n".join(lines) + "\n")

start = time.time()
compile_bench([bench] + sources, "reset_x_bench", f"{arguments.out}/bench.vvp", f"{arguments.out}/compile.log")
compiled = time.time()
output = run_bench(f"{arguments.out}/bench.vvp", f"{arguments.out}/simulation.log", timeout=900)
finished = time.time()

# every line of the run is either a result or the closing $finish
results = {}
samples = None
for line in output:
    found = re.match(r"^RESET_X output (\S+) unknown (\d+) first (\d+)$", line)
    if found:
        results[found.group(1)] = (int(found.group(2)), int(found.group(3)))
        continue
    found = re.match(r"^RESET_X samples clk (\d+) ring_clk (\d+) unknown at start (\d+)$", line)
    if found:
        samples = tuple(int(value) for value in found.groups())
        continue
    if re.match(r"^\S+: \$finish called at \d+ \(1ps\)$", line):
        continue
    fail(f"unparsed simulation line: {line}")
if samples is None or set(results) != set(control):
    fail("the simulation did not report every control output")

# registers start unknown, so an output straight from one must read X before the first edge
if samples[2] == 0:
    fail("no control output was unknown at time 0, so the registers did not start unknown")

failures = [signal for signal in control if results[signal][0] > 0]
for signal in control:
    unknown, first = results[signal]
    state = f"unknown in {unknown} samples from {first / 1000:.1f} ns" if unknown else "known"
    print(f"  {signal:20s} {state}")
print(f"{arguments.level}: {len(control)} control outputs, resets held {arguments.reset_ns} ns, "
      f"then {samples[0]} clk and {samples[1]} ring_clk cycles checked, {samples[2]} unknown at time 0; "
      f"compile {compiled - start:.0f} s, run {finished - compiled:.0f} s")
if failures:
    fail(f"{arguments.level}: unknown after reset: {', '.join(failures)}")
print(f"pass {arguments.level}: no control output unknown after reset")
