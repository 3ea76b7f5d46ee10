# deliberate test bug: the controller island's NOR2 keeps its input on the
# island's tie net, so the clear never gates the update of STALL_MAX
import re
import sys

layout = sys.argv[1] if len(sys.argv) > 1 else "build/rel22/flow/final.def"
pin = "( spare_control_5_NOR2x1_0 B )"
text = open(layout).read()
if text.count(pin) != 1 or "- spare_control_5_low " not in text:
    sys.exit(f"Error: {layout} does not connect {pin} exactly once or has no net spare_control_5_low")

text = text.replace(" " + pin, "", 1)
text = re.sub(r"(- spare_control_5_low )", r"\1" + pin.replace("\\", "\\\\") + " ", text, count=1)
with open(layout, "w") as stream:
    stream.write(text)
print("spare_control_5_NOR2x1_0/B is left on the tie net spare_control_5_low")
