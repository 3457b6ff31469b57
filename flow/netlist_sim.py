import re
import subprocess
import sys

# Icarus reads the kit's models but not their specify blocks, and says so for
# each edge-sensitive ifnone path; that line alone is expected
KNOWN_COMPILER_LINES = [
    re.compile(r".*: sorry: ifnone with an edge-sensitive path is not supported\.$"),
]


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# ports of one module of a structural netlist, as (direction, name, width)
def module_ports(path, module):
    ports = []
    inside = False
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\\?\S+?)\s*;$")
    with open(path) as lines:
        for line in lines:
            if not inside:
                inside = re.match(rf"^module\s+{module}\s*\(", line) is not None
                continue
            if line.startswith("endmodule"):
                break
            found = declaration.match(line)
            if found:
                direction, msb, lsb, name = found.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                if msb is not None and int(lsb) != 0:
                    fail(f"{path}: port {name} does not start at bit 0")
                ports.append((direction, name, width))
    if not ports:
        fail(f"{path}: module {module} or its ports not found")
    return ports


def compile_bench(sources, top, output, log):
    command = ["iverilog", "-g2012", "-s", top, "-o", output] + sources
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    with open(log, "w") as text:
        text.write(" ".join(command) + "\n" + result.stdout + result.stderr)
    unknown = [line for line in (result.stdout + result.stderr).splitlines()
               if line.strip() and not any(pattern.match(line) for pattern in KNOWN_COMPILER_LINES)]
    if result.returncode != 0 or unknown:
        for line in unknown[:20]:
            print(line)
        fail(f"iverilog exited {result.returncode} with {len(unknown)} unexpected lines, see {log}")


def run_bench(program, log, timeout):
    try:
        result = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"vvp did not finish within {timeout} s")
    with open(log, "w") as text:
        text.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"vvp exited {result.returncode}, see {log}")
    return result.stdout.splitlines() + result.stderr.splitlines()
