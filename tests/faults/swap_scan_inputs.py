import re
import sys

path = "build/flow/6_final.v"
# a clk_1x flop of chain 2 and a clk_q flop of chain 6
flops = [r"\u_timing.u_filter.e_q[8]$_DFFE_PP_", r"\u_levels.g_port[0].u_queue.store[17][12]$_DFFE_PP_"]

text = open(path).read()
spans = []
for flop in flops:
    found = re.search(re.escape(flop) + r"\s+\([^;]*?\.SI\((\S+?)\)", text)
    if not found:
        sys.exit(f"swap_scan_inputs: no SI pin of {flop} in {path}")
    spans.append((found.start(1), found.end(1), found.group(1)))

# the later connection first, so that the earlier offsets hold
first, second = sorted(spans)
text = text[:second[0]] + first[2] + text[second[1]:]
text = text[:first[0]] + second[2] + text[first[1]:]
open(path, "w").write(text)
print(f"swap_scan_inputs: SI nets {first[2]} and {second[2]} swapped in {path}")
