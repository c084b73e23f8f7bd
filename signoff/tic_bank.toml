include = "signoff/tic_bank.limits.toml"
design = "designs/tic_bank.json"

[files]
synth = "build/flow/tic_bank/results/asap7/tic_bank/base/1_synth.v"
odb = "build/flow/tic_bank/results/asap7/tic_bank/base/6_final.odb"
gds = "build/flow/tic_bank/results/asap7/tic_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tic_bank.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/tic_bank.sdc"]

[[macro]]
name = "fakeram_32x46"
[[macro]]
name = "fakeram7_256x34"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the 16 chains stitched after placement"
