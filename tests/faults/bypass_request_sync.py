# deliberate test bug: the register request reaches the core through one flip-flop
import sys

layout = sys.argv[1] if len(sys.argv) > 1 else "build/flow/final.def"
first = "( u_regs.u_req_sync.stage1_q$_DFF_P_ D )"
second = "( u_regs.u_req_sync.stage2_q$_DFF_P_ D )"
text = open(layout).read()
if text.count(first) != 1 or text.count(second) != 1:
    sys.exit(f"Error: {layout} does not connect each synchronizer stage's D exactly once")

# the second stage takes the first stage's input net
text = text.replace(" " + second, "").replace(first, f"{first} {second}")
with open(layout, "w") as stream:
    stream.write(text)
print("u_regs.u_req_sync.stage2_q takes the request net of its first stage")
