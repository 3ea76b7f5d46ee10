# deliberate test bug: the mend's new logic reads status_q[0], the logic
# reset a cycle late, with the wrong sense, so the core takes the request
# only during its logic reset
import re
import sys

layout, prefix = sys.argv[1], sys.argv[2]
text = open(layout).read()
start = text.index("\nNETS ")
nets = {}
for match in re.finditer(r"\n    - (\S+)((?:(?!\n    - ).)*?;)", text[start:], re.S):
    pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+ ROUTED")[0].split("+ USE")[0])
    nets[match.group(1)] = (start + match.start(2), pins)


def net_of(instance, pin):
    found = [name for name, (_, pins) in nets.items() if (instance, pin) in pins]
    if len(found) != 1:
        sys.exit(f"Error: {instance} {pin} is on {len(found)} nets")
    return found[0]


flop = r"u_regs.status_q\[0\]$_DFF_P_"
inverted = net_of(flop, "QN")
inverters = {instance for instance, pin in nets[inverted][1] if pin == "A" and re.search(r"INV", text[text.index(f"- {instance} "):][:200])}
plain = [net_of(instance, "Y") for instance in sorted(inverters)]

# a new cell on the inverted net moves to the plain one, or the other way
move = None
for instance, pin in nets[inverted][1]:
    if instance.startswith(prefix) and plain:
        move = (instance, pin, inverted, plain[0])
        break
if move is None:
    for net in plain:
        for instance, pin in nets[net][1]:
            if instance.startswith(prefix):
                move = (instance, pin, net, inverted)
                break
        if move:
            break
if move is None:
    sys.exit(f"Error: no cell named {prefix}* reads status_q[0] directly or through an inverter")

instance, pin, old, new = move
entry = f" ( {instance} {pin} )"
old_at = text.index(f"\n    - {old} ", start)
end = text.index(";", old_at)
section = text[old_at:end]
if section.count(entry) != 1:
    sys.exit(f"Error: {old} does not list {entry.strip()} once")
text = text[:old_at] + section.replace(entry, "", 1) + text[end:]
new_at = text.index(f"\n    - {new} ", start)
head = len(f"\n    - {new}")
text = text[:new_at + head] + entry + text[new_at + head:]
with open(layout, "w") as stream:
    stream.write(text)
print(f"{instance}/{pin} moves from {old} to {new}")
