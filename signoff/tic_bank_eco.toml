include = "signoff/tic_bank.limits.toml"
design = "designs/tic_bank_eco.json"

[files]
synth = "build/eco/flow/tic_bank/results/asap7/tic_bank/base/1_2_yosys.v"
odb = "build/eco/flow/tic_bank/results/asap7/tic_bank/base/6_final.odb"
gds = "build/eco/flow/tic_bank/results/asap7/tic_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tic_bank.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/tic_bank.sdc"]

# Port budgets of the partition, as in the frozen bank (Bank port budgets)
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

# FROZEN BANK
# The ECO edits the frozen bank's final database, so its ports, pin shapes,
# pin order, outline and the places of its cells and SRAM macros stay as they
# were. Only the cells that the patch and the timing repair remove or move are
# excepted, by name.
[frozen]
start = "build/flow/tic_bank/results/asap7/tic_bank/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    # REMOVED BY THE PATCH: names to be filled in from the ECO run
    # REMOVED OR MOVED BY THE TIMING REPAIR: names to be filled in from the ECO run
    # ADDED BY THE PATCH (eco_cell_*, eco_tie_*) AND THE TIMING REPAIR: names to be filled in from the ECO run
]
reason = "the snoop-drop change replaces the fan-in cones of the changed registers, so the frozen gates of those cones are removed and new gates (eco_cell_*, eco_tie_*) take their place; the timing repair on extracted parasitics then resizes, buffers and legalizes cells around them"

# ECO SIZE
# The specification's limit on new and changed instances, counted against
# the frozen bank's placed cells. A cell that is both resized and moved
# counts twice, and removed cells count too, so the figure can only overstate.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3.0
