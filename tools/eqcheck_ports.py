import re
import sys

# Turns the named output ports of a netlist's top module into plain wires, so that the drivers stay and no
# output is compared.
text = sys.stdin.read()
for port in sys.argv[1:]:
    header = re.search(r"module\s+[\w$\\]+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", r"wire\1 " + port + ";", text, 1)
    if count != 1:
        sys.exit(f"no output {port} in the netlist")
sys.stdout.write(text)
