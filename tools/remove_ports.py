import re
import sys

# Turns the named ports of a flat structural netlist into wires.
names = sys.argv[1:]
text = sys.stdin.read()
for name in names:
    word = re.escape(name)
    header = re.compile(r"(module\s+\w+\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    ports = [port.strip() for port in match.group(2).split(",")]
    if name not in ports:
        sys.exit(f"port {name} not in the module header")
    kept = ", ".join(port for port in ports if port != name)
    text = text[:match.start(2)] + kept + text[match.end(2):]
    text, count = re.subn(r"\b(output|input|inout)(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + word + r"\s*;",
                          r"wire\2" + name + ";", text, count=1)
    if count != 1:
        sys.exit(f"no declaration of port {name}")
sys.stdout.write(text)
