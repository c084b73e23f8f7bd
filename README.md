# Ticking-IC

Ticking-IC is the 64 KB virtually tagged L1 instruction cache of an eight-core
application processor, one copy a core, in ASAP7 at 1.067 GHz. Fetches hit on
ASID-tagged virtual tags without translation and return one 32-byte block a
cycle; physical snoops search a reverse tag array whose entries point back at
their virtual lines. The top level `tic_icache` steers fetches, fills and
snoops to eight placements of the hardened bank partition `tic_bank` (8 KB,
four virtual-tag, four reverse-tag and eight data macros, and three fill-buffer
entries), 128 SRAM macros in all.

![placed top level](runs/tic_icache_place.png)

The picture is the top level after placement (run `top_place_2`): eight banks
in grey, the south strip with the port registers along the bottom, the spine
between the rows.

## Targets

| target | specification | measured | commit, run |
|---|---|---|---|
| clock, setup | 937 ps at SS, 28 ps uncertainty, 5% OCV | bank +16.7 ps placed, +15.9 ps after repair; top -26.1 ps placed (51 of 52 failing endpoints are scan paths timed at the functional period) | bd5223e bank_place_3; 2d546ba top_place_2 (stand-in bank views); estimates |
| clock, hold | 8 ps at SS and FF | not judged: no clock tree yet | none |
| sustained hits | at least 34 GB/s | 34.15 GB/s | 7e25952 and d0db5c1 (CI run), `signoff --only lock,design,bench` |
| fetch latency | at most 8 cycles | 7 | 7e25952, same run |
| snoop latency | at most 8 cycles | 6 (9 beside a fill write) | 7e25952, same run |
| sweep | at most 40 cycles | 38 | 7e25952, same run |
| SLVT share | at most 32% | 0% (171,659 cells) | fe9b3d2, `make -f tests/checks.mk check-slvt` on both placed levels |
| start utilization | 54% | 53.96% | bd5223e bank_place_3, `tests/check_floorplan.py` |
| channel width | at most 12 um | 6.048 um channels, 11.88 um spine and strip | fe9b3d2, `check-channels` on top_place_2 |
| static IR drop | 3% per rail (1% bank, 2% top) | not measured | none |
| size | about 173,000 cells placed | 171,787 with `FILL_ENTRIES` = 3 (before the clock tree's hold buffers) | runs/fill_entries.rst |
| mutants | 26 of 30 and 14 of 20 | bank 27 and 20; top 26 and 15 (both at 7b29bcd) | `signoff --only mutants` |
| port budgets | locked limits | in the SDC of both levels; checked by `signoff --early` in CI | CI |


Figures from the typical-only SRAM views (every slack, and power once
measured) are estimates. The design is **not signed off**: no level has been
routed, and `signoff run` has been run on the function checks and, early, on
the constraints only.

## Status

Closed:

- Specification (`doc/`), review table, reference model and trace checker,
  protocol models (`make model`), RTL of both levels, testbench (twelve runs,
  all passing on the RTL), constraints for `func` and `shift` at both levels,
  flow through placement at both levels with setup met at the bank and within
  5% of the period at the top, the project's own checks, CI.

Open (no `signoff` check run so far fails, so `signoff/pending` is empty):

- Top level: the first global route still overflows (258,407), so the top is
  not routable yet; the west-end units and column 0's return chain need
  regions (runs/top_place_2.rst).
- Neither level has a clock tree, routing, GDS, views or a whole `signoff
  run`; the top has been placed only against a stand-in bank view.
- The four-state reset run passes on the RTL and fails on the synthesized
  netlists (unknown bank return status after the first replay, not yet
  explained).
- IR drop, power, flat timing, coverage and the late ECO are not started.


## Use

| command | what it does |
|---|---|
| `make ci` | the test command: design files, reference-model tests, `signoff run --only lock,design,bench,mutants` at both levels, the bank flow through placement with its checks, `signoff run --early` at both levels |
| `make model` | the two protocol models (rumur), outside CI |
| `make -C flow bank bank-report bank-repair` | bank synthesis through placement and its reports |
| `make -C flow top-place top-place-image top-congestion` | top synthesis through placement, its picture and the first global route |
| `make checks` | the project's own checks (reset X, scan shift, SLVT share, utilization, channels) |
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
