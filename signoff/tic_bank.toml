include = "signoff/tic_bank.limits.toml"
design = "designs/tic_bank.json"

[files]
synth = "build/flow/tic_bank/results/asap7/tic_bank/base/1_2_yosys.v"
odb = "build/flow/tic_bank/results/asap7/tic_bank/base/6_final.odb"
gds = "build/flow/tic_bank/results/asap7/tic_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tic_bank.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/tic_bank.sdc"]

# Port budgets of the partition, derived in doc/budgets.rst: the top keeps
# 45% of the period on ports whose top register sits at the column foot and
# 60% on those driven from or captured in the spine and the west end.
[[timing.port]]
name = "*"
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0
[[timing.port]]
name = ["cfg_*", "probe_*", "perr_*", "miss_*", "ret_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[macro]]
name = "fakeram_32x46"
[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the 16 chains stitched after placement"

[[allow]]
what = "constant_output"
names = ["miss_entry[1]"]
reason = "the entry field is two bits wide for up to three fill-buffer entries, and with FILL_ENTRIES = 2 its upper bit is always 0"
