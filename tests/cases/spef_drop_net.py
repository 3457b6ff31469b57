import re
import sys

# copy a SPEF without its first net that has no port on it
source, target = sys.argv[1:3]
text = open(source).read()
for net in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.M | re.S):
    if not re.search(r"^\*P ", net.group(0), re.M):
        open(target, "w").write(text[:net.start()] + text[net.end():])
        print(f"{target}: {source} without the net {net.group(1)}")
        break
else:
    sys.exit(f"{source}: no net without a port")
