include = ["signoff/tic_icache.limits.toml", "flow/tic_icache/bumps.toml"]
design = "designs/tic_icache_eco.json"

# The layout checks read the eight banks flat, which takes longer than a block of the top's own size.
patience = 3

[files]
synth = "build/eco/flow/tic_icache/results/asap7/tic_icache/base/1_2_yosys.v"
odb = "build/eco/flow/tic_icache/results/asap7/tic_icache/base/6_final.odb"
gds = "build/eco/flow/tic_icache/results/asap7/tic_icache/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tic_icache_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/tic_icache_shift.sdc"]

# Budgets of the project's own for the ports and modes that the
# specification leaves open, as in the frozen top
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
[[timing.port]]
name = ["fetch_req_*"]
modes = ["shift"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]
[[timing.port]]
name = ["fetch_rsp_*"]
modes = ["shift"]
output_ns = [0.0, 0.375]
[[timing.port]]
name = ["fill_*", "snoop_*", "miss_req_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# The ECO bank in all eight places, judged by its own sign-off run
[[macro]]
name = "fakeram_32x46"
[[macro]]
name = "fakeram7_256x34"
[[macro]]
name = "tic_bank"
lef = "build/eco/views/tic_bank.lef"
gds = "build/eco/views/tic_bank.gds"
lib = { SS = "build/eco/views/tic_bank_SS.lib", TT = "build/eco/views/tic_bank_TT.lib", FF = "build/eco/views/tic_bank_FF.lib" }
report = "build/signoff/tic_bank_eco/report.json"

# The frozen bank's figures: its SRAMs at the specification's figures and its
# logic at 4.3 mW at TT, 17.1 mW in all. The ECO adds a few dozen gates to
# the fill-buffer match, so the bank ECO's own power figure replaces this
# once it has run.
[power.macro_mw]
tic_bank = 17.1

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped after synthesis and stitched after placement at the tail of each chain, between the last bank's lock-up latch and scan_out"

[[allow]]
what = "unread_input"
names = ["fetch_req_addr[0]", "fetch_req_addr[1]", "fetch_req_addr[2]", "fetch_req_addr[3]", "fetch_req_addr[4]"]
reason = "the cache returns the whole 32-byte block, so the byte offset is not used"

[[allow]]
what = "unread_input"
names = ["fill_paddr[0]", "fill_paddr[1]", "fill_paddr[2]", "fill_paddr[3]", "fill_paddr[4]", "fill_paddr[5]", "fill_paddr[6]", "fill_paddr[7]", "fill_paddr[8]", "fill_paddr[9]", "fill_paddr[10]", "fill_paddr[11]"]
reason = "physical address bits 11:6 are taken from the miss's virtual line address and bits 5:0 address bytes inside the line"

[[allow]]
what = "latch"
names = ["g_bank[*].g_chain[*].u_lockup.u_latch"]
reason = "the lock-up latch behind each bank's scan_out holds the last bit for half a cycle, so that a chain can cross from one bank's clock tree to the next"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_q", "u_reset_sync.sync_rst_n"]
modes = ["func"]
reason = "rst_n is synchronised by the two-stage reset synchroniser and reaches the rest of the cache registered"

[[crossing]]
scheme = "static"
from = ["g_bank[*].u_bank.miss_entry"]
to = ["u_miss_arbiter.g_column[*].u_column.request_q"]
reason = "with two fill-buffer entries the bank ties miss_entry[1] to 0, so its timing view has no clock arc for that pin and the bit never changes"

# FROZEN TOP
# Only the bank's views change, so the top keeps its ports, logic, clock
# tree, cell places, pins, pin order and outline. The timing repair against
# the new views may only resize and buffer, which logic allows, and the cells
# that it removes or moves are excepted by name.
[frozen]
start = "build/flow/tic_icache/results/asap7/tic_icache/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
    # REMOVED OR MOVED BY THE TIMING REPAIR: names to be filled in from the ECO run
]
reason = "the timing repair against the ECO bank's views can remove buffers on the paths that it rebuffers, and its legalization moves cells next to those that it resizes or adds"
