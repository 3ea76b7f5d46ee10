# deliberate test bug: the request island's AO22 takes the request at both
# inputs of its first pair, so the core request is not gated by status_q[0]
import re
import sys

layout = sys.argv[1] if len(sys.argv) > 1 else "build/rel23/flow/final.def"
pin = "( spare_tap_0_AO22x1_0 A2 )"
text = open(layout).read()
if text.count(pin) != 1 or "- eco23_request_raw " not in text:
    sys.exit(f"Error: {layout} does not connect {pin} exactly once or has no net eco23_request_raw")

text = text.replace(" " + pin, "", 1)
text = re.sub(r"(- eco23_request_raw )", r"\1" + pin + " ", text, count=1)
with open(layout, "w") as stream:
    stream.write(text)
print("spare_tap_0_AO22x1_0/A2 takes the request net eco23_request_raw")
