import sys

# takes one fix of the change out of its patched RTL copy, so that the patched bench must fail
reverts = {
    "F1": ("reset_ctrl.sv", "in_reset_q <= ~rst_q_n | fill_busy_q;", "in_reset_q <= ~rst_q_n;"),
    "F2": ("output_port.sv", "assign pair_offered = rst_n & phase_seen & tracker_started & (pair_valid == 2'b11);",
           "assign pair_offered = phase_seen & (pair_valid == 2'b11);"),
    "F3": ("ring_node.sv", "position <= in_valid ? SKIP : 3'd0;", "position <= 3'd0;"),
    "F4": ("output_port.sv", "if (occupancy_next > st_fifo_high)\n        st_fifo_high <= occupancy_next;",
           "if (occupancy > st_fifo_high)\n        st_fifo_high <= occupancy;"),
}

fix = sys.argv[1]
name, fixed, release_1_1 = reverts[fix]
path = f"build/eco/src/rtl/{name}"
text = open(path).read()
if text.count(fixed) != 1:
    sys.exit(f"eco_revert: {fix} is not in {path} exactly once")
open(path, "w").write(text.replace(fixed, release_1_1))
print(f"eco_revert: {fix} taken out of {path}")
