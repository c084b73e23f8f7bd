include = ["signoff/tic_icache.limits.toml", "flow/tic_icache/bumps.toml"]
design = "designs/tic_icache.json"

# The layout checks read the eight banks flat, which takes longer than a block of the top's own size.
patience = 3

[files]
synth = "build/flow/tic_icache/results/asap7/tic_icache/base/1_2_yosys.v"
odb = "build/flow/tic_icache/results/asap7/tic_icache/base/6_final.odb"
gds = "build/flow/tic_icache/results/asap7/tic_icache/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tic_icache_func.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/tic_icache_shift.sdc"]

# Budgets of the project's own for the ports and modes that the
# specification leaves open: scan ports in functional mode, where scan_en is
# held at 0, and the functional ports in shift mode, held to their
# functional budgets.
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

[[macro]]
name = "fakeram_32x46"
[[macro]]
name = "fakeram7_256x34"
[[macro]]
name = "tic_bank"
lef = "build/views/tic_bank.lef"
gds = "build/views/tic_bank.gds"
lib = { SS = "build/views/tic_bank_SS.lib", TT = "build/views/tic_bank_TT.lib", FF = "build/views/tic_bank_FF.lib" }

# Each bank's supply current enters through the top's grid: its SRAMs at the specification's figures
# (eight at 1.2 mW and eight at 0.4 mW) and its logic at the bank's own sign-off figure of 4.3 mW at TT
# (65.2 mW in all, 60.9 of it in the SRAMs' typical views), 17.1 mW in all.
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
from = ["g_bank[*].u_bank.miss_entry[1]"]
to = ["u_miss_arbiter.g_column[*].u_column.request_q[1]", "u_miss_arbiter.g_column[*].u_column.request_q[49]"]
reason = "with two fill-buffer entries the bank ties miss_entry[1] to 0, so its timing view has no clock arc for that pin and the bit never changes; it reaches bit 1 of its column's request register for banks 0 to 3 (row 0) and bit 49 for banks 4 to 7 (row 1), each request being {addr, asid, entry[1:0]}"
