# Ticking-IC

Ticking-IC is the 64 KB virtually tagged L1 instruction cache of an eight-core
application processor, one copy a core, in ASAP7 at 1.067 GHz. Fetches hit on
ASID-tagged virtual tags without translation and return one 32-byte block a
cycle; physical snoops search a reverse tag array whose entries point back at
their virtual lines. The top level `tic_icache` steers fetches, fills and
snoops to eight placements of the hardened bank partition `tic_bank` (8 KB,
four virtual-tag, four reverse-tag and eight data macros, and two fill-buffer
entries), 128 SRAM macros in all.

![routed bank](runs/tic_bank_final.png)

The picture is the routed bank (run `bank_route_2`): the eight data macros
along its far edge, the tag row across the middle, the interface edge at the
bottom. The routed top level is in `runs/tic_icache_final.png` (run
`top_route_2`).

## Targets

| target | specification | measured | commit, run |
|---|---|---|---|
| clock, setup | 937 ps at SS, 28 ps uncertainty, 5% OCV | bank +2.4 ps (sign-off); top -88.0 ps (sign-off, bank views); flat -116.0 ps (148 endpoints) | c06ad38 bank_route_2; ec95c3e top_route_2 (sign-off and `make flat-timing`) |
| clock, hold | 8 ps uncertainty, SS and FF | bank +5.6 ps at FF (sign-off); top -4.4 ps at FF (sign-off); flat -78.9 ps at FF (2,577 endpoints), -39.2 ps at SS | same runs |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | bank: 61.4 ps skew, 35.8 ps from the mean at SS, 22.1 ps at FF; top: 40.4 ps skew, 30.7 ps from the mean at SS, 47.4 and 38.2 ps at FF, with the banks' clock pins at their views' insertion (`make check-clock-tree`, extracted) | c06ad38 bank_route_2; ec95c3e top_route_2 |
| sustained hits | at least 34 GB/s | 34.15 GB/s | c06ad38, bank sign-off run (bench) |
| fetch latency | at most 8 cycles | 7 | same run |
| snoop latency | at most 8 cycles | 6 | same run |
| sweep | at most 40 cycles | 37 to 38 over the runs | same run |
| SLVT share | at most 32% | 0% (bank 20,091 cells; cache 178,083 with the top before detailed routing) | caac1d3 flow, `make check-slvt` on bank_route_2 and top_route_1 |
| start utilization | 54% | bank 54.00% | c94d914, `make check-utilization` |
| channel width | at most 12 um | channels 6.372 um, spine 11.88 um; the south strip is 17.01 um, which the project's check counts as a channel and fails | 063927e, `make check-channels` |
| static IR drop | 1% bank, 2% top | bank 0.79%; top VDD within 2%, VSS 21.9% (sign-off; cause not found) | c06ad38 bank_route_2; ec95c3e top_route_2 |
| power | reported | bank 65.2 mW on the workload at TT, 60.9 mW of it in the SRAMs; the top's own cells 11.8 mW (estimates) | c06ad38 bank_route_2; ec95c3e top_route_2 |
| size | about 173,000 cells placed | 178,083: eight banks of 20,091 and a top of 17,355 (estimate, 2.9% over) | bank_route_2, top_route_2, runs/fill_entries.rst |
| coverage | 90% of lines and branches | 100% and 100% at both levels | c06ad38 (bank), CI (top) |
| mutants | 26 of 30 and 14 of 20 | bank 27 and 20; top 26 and 15 | c06ad38 bank_route_2; ec95c3e top_route_2 |
| port budgets | locked limits | met at the bank (sign-off sdc and slack) | c06ad38 |
| scan | 16 chains through every bank | all 16 top chains shift through the eight banks (27,559 flops, 8 lock-up latches a chain); the bank's 16 chains of 190 or 191 | `make check-scan` on top_route_1's final netlist and bank_route_2 |
| four-state reset | no control output unknown after reset | none, on the RTL, the bank netlist in eight places and the top netlist | c94d914, `make check-reset-x` |

Figures from the typical-only SRAM views (every slack, power and drop) are
estimates. `tic_bank` is **signed off** (SIGNOFF PASS, run `bank_route_2`,
figures in `runs/signoff.csv`). The top `tic_icache` is **not signed off**:
its first whole `signoff run` (run `top_route_2`) fails, and each miss stands
in `signoff/pending` with its figure and cause. Flat timing across both
levels has been run and misses setup and hold (runs/top_route_2.rst).

## RTL freeze

The RTL is frozen at commit c94d914. A later change to `rtl/` needs a reason
from a report, a review finding or a failing test, named in its commit.

## Status

Closed:

- Specification (`doc/`), review table, reference model and trace checker,
  protocol models (`make model`), RTL of both levels, testbench (twelve runs,
  all passing), constraints for `func` and `shift` at both levels.
- The bank from RTL to GDS with clock tree, routing, fill, a timing ECO on
  the routed database and its views at SS, TT and FF, signed off.
- The top through clock tree, global routing without overflow, two rounds of
  detailed routing, fill and GDS, with a whole sign-off run and flat timing.
- The project's own checks: four-state reset on the RTL and both netlists,
  scan shift through every chain, SLVT share, start utilization, channel
  widths, clock skew and insertion at port registers, flat timing; each seen
  to fail on its bad input. Coverage runs in CI.

Open (each sign-off miss also stands in `signoff/pending`):

- The top's detailed routing stopped after two rounds with 1,109 violations,
  so its routing, LVS and DRC checks fail (84 shorts, 172 DRC markers); the
  top has had no repair or timing ECO on extracted parasitics (setup -88 ps on the miss request
  chain, 76 slew misses, three clock pins over the clock slew limit).
- Flat timing misses hold by up to 78.9 ps at FF and setup by 116 ps at SS:
  the top balanced its registers to the bank pins plus the midpoint of the
  bank view's clock-tree arcs (230 ps at SS), while the bank's registers sit
  348 ps after its pin. The top's tree must aim at the bank's mean register
  latency at each corner.
- The top's VSS drops 21.9% in the spine while VDD passes; not explained.
- Sign-off's equivalence and RTL checks compare the banks' `scan_in` pins,
  which scan stitching rewires and `[[inserted]]` cannot name (a `tool:`
  row; the scan shift simulation stands in); ten registers of `u_response`
  are undecided in the RTL check.
- The top was built against the views of bank route 1, whose LEF has two
  fewer M6 supply shapes than the signed-off bank's; it is to be built again
  against the signed-off bank's views.
- The south strip is 17.01 um, wider than the 12 um of the plan, and fails
  the project's channel check, which counts it as a channel.
- Two RTL changes would ease the top: registering the miss request chain at
  one column (the top's setup-critical path) and registering the snoop
  broadcast per column in place of 244 buffers. Neither is made; the RTL is
  frozen.
- `make signoff` has not been run end to end; its stages were run one by
  one in the runs above.
- The late ECO is not started.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: design files, reference-model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank flow through placement with its checks, `signoff run --early` at both levels |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` on each, then the project's own checks and flat timing |
| `make model` | the two protocol models (rumur), outside CI |
| `make -C flow bank bank-cts bank-route bank-final bank-views` | the bank's stages, each from the database of the one before; `bank-final` runs the timing ECO (`bank-eco`) |
| `make -C flow top-place top-cts top-route top-final` | the top's stages, against the bank views in `build/views` |
| `make -C flow top-congestion top-bumps` | the top's first global route, and the bump plan of its floorplan |
| `make checks` | the project's own checks (reset X, scan shift, SLVT share, utilization, channels) |
| `make check-clock-tree flat-timing` | clock skew and insertion at port registers, and flat timing across both levels from the sign-off outputs |
| `make check-bad-inputs` | the same checks on their bad inputs, each of which must fail |

Tools: `signoff` (the project's sign-off command; only its SIGNOFF PASS signs a
level off), OpenROAD flow scripts with OpenROAD and Yosys (read_slang), the
ASAP7 kit and its fakeram macros as installed, Verilator, Icarus Verilog,
rumur (Debian package, for `make model`), Python 3.11 with pytest.

## Layout

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the top-level testbench |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC of both levels |
| `flow/` | ORFS configuration and Tcl of each level, driven by `flow/Makefile` |
| `scripts/` | floorplan, pin, scan and picture scripts |
| `signoff/`, `designs/` | sign-off configurations, locked limits and design descriptions |
| `tests/` | the project's own checks, the reference-model tests and their cases |
| `doc/` | specification, interface, partition, floorplans, budgets, review, verification and integration notes |
| `runs/` | run table, run records and pictures |
