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

Figures from the typical-only SRAM views (every slack, power and drop) are
estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| clock, setup | 937 ps at SS, 28 ps uncertainty, 5% OCV | bank +2.4 ps (sign-off); top +0.3 ps after the global route stage's repair (flow, global route parasitics), no sign-off run of this build; flat not run on this build (-116.0 ps on the previous top) | a16afac bank_route_3; 3a02724 top_route_3 (in progress); ec95c3e top_route_2 |
| clock, hold | 8 ps uncertainty, SS and FF | bank +5.6 ps at FF (sign-off); top not judged on this build; flat not run on this build (-78.9 ps at FF on the previous top) | a16afac bank_route_3; ec95c3e top_route_2 |
| clock balance, top and banks | bank registers at the top registers' mean | every bank's registers within -3.6 and -0.7 ps of the top registers' mean (626.7 ps) at SS after the tree (flow, placement parasitics); 146 ps apart in top_route_2 | 3a02724 top_route_3 |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | bank: 61.4 ps skew, port skew 39.0 ps at SS (sign-off); top not measured on this build | a16afac bank_route_3 |
| sustained hits | at least 34 GB/s | 34.15 GB/s (frozen and ECO design) | a16afac bank sign-off run (bench); 33bcd59 ECO bench |
| fetch latency | at most 8 cycles | 7 | same runs |
| snoop latency | at most 8 cycles | 6; the ECO's directed cases acknowledge at 6, 7 or 8 | same runs |
| sweep | at most 40 cycles | 37 to 38 over the runs | a16afac |
| SLVT share | at most 32% | 0% (bank 20,091 cells) | caac1d3 flow, `make check-slvt` on bank_route_2 |
| start utilization | 54% | bank 54.00% | c94d914, `make check-utilization` |
| channel width | at most 12 um | channels 8.1 um, spine 11.88 um; south strip 17.01 um, over the limit (at 11.88 um the top's global route did not converge, twice) | 8580ee5, runs/top_place_4.rst |
| static IR drop | 1% bank, 2% top | bank 0.79% (5.5 mV); top not run on this build (VSS 0.77% on a rebuilt copy of the previous grid) | a16afac bank_route_3; 50dffde |
| power | reported | bank 65.2 mW on the workload at TT, 60.9 mW of it in the SRAMs (estimate) | a16afac bank_route_3 |
| size | about 173,000 cells placed | eight banks of 20,091 and a top of 17,355 (178,083, 2.9% over; estimate from top_route_2, not recounted on this build) | bank_route_3, top_route_2 |
| coverage | 90% of lines and branches | 100% and 100% | a16afac (bank), CI (top) |
| mutants | 26 of 30 and 14 of 20 | bank 90% and 100% of controls | a16afac bank_route_3 |
| port budgets | locked limits | met at the bank (sign-off sdc and slack) | a16afac |
| scan | 16 chains through every bank | the bank's 16 chains of 190 or 191; the top's chains not flushed on this build | `make check-scan` on bank_route_2 |
| four-state reset | no control output unknown after reset | none, on the RTL, the bank netlist in eight places and the top netlist | c94d914, `make check-reset-x` |
| ECO size | under 3% of the bank's instances | 52 new, 140 changed, 36 removed cells: 228, 1.13% of 20,091 (`eco_count.py`); sign-off's [frozen] figures agree (1.17% by the goal's formula); ECO bank setup +2.3 ps SS, hold +5.1 ps FF in sign-off's slack check (estimates; whole ECO sign-off not run) | 21ce99e, `make -C flow bank-eco-gds` on bank_route_3 |

`tic_bank` is **signed off**: SIGNOFF PASS in a whole run at a16afac
(bank_route_3, figures in `runs/signoff.csv`). The top `tic_icache` is **not
signed off**: its build against the signed-off bank (top_route_3) had reached
global routing with repair when this README was written, and its misses of
the previous build stand in `signoff/pending`. Flat timing has not been run on
this build. The ECO design is specified, patched and tested on RTL (bench PASS),
and its bank layout ECO ran to GDS without routing violations; the ECO levels'
sign-off runs, the ECO top and their hand-off have not been run.

## RTL freeze

The RTL is frozen at commit e6ad177. Changes after the first freeze at
c94d914 name their reason in the commit: e6ad177 registers the miss request
chain beside column 0, for the 88 ps setup miss of top_route_2's sign-off
run. The late ECO changes the bank only as the patches in `eco/`.

## Status

Closed:

- Specification (`doc/`), review table (rows 1 to 28), reference model and
  trace checker, protocol models (`make model`), RTL of both levels,
  testbench (twelve runs, all passing), constraints for `func` and `shift`
  at both levels.
- The bank from RTL to GDS with clock tree, routing, fill, a timing ECO on
  the routed database and its views at SS, TT and FF, signed off, and
  rebuilt from a clean build folder to the same database.
- The late ECO's specification (`doc/eco.rst`, and the interface
  specification's ECO section), its RTL, model and bench patches in `eco/`
  (`make eco-sources`), and its bench on the patched RTL: 15 of 15 items,
  34.15 GB/s, every case row acknowledged within 8 cycles.
- The hand-off target (`make -C flow handoff-bank` ran in 4 minutes on the
  signed-off bank).
- The project's own checks, each seen to fail on its bad input.

Open (each sign-off miss also stands in `signoff/pending`):

- The top's build against the signed-off bank (top_route_3): detailed
  routing, the timing ECO on extracted parasitics, the whole sign-off run,
  flat timing, the clock tree check and the record.
- The south strip is 17.01 um against the 12 um channel limit.
- The ECO levels' sign-off runs (`signoff/tic_bank_eco.toml`,
  `signoff/tic_icache_eco.toml`, whose `[frozen]` except lists are to be
  filled from the first run), the ECO bank's timing judged at sign-off, the
  ECO top (`make -C flow top-eco-level`) and the ECO hand-off.
- `make signoff` has not been run end to end, and release 1.0 is not made.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: design files, reference-model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank flow through placement with its checks, `signoff run --early` at both levels |
| `make signoff` | both levels from a clean checkout to GDS and views, `signoff run` on each, then the project's own checks and flat timing |
| `make model` | the two protocol models (rumur), outside CI |
| `make -C flow bank bank-cts bank-route bank-final bank-views` | the bank's stages, each from the database of the one before; `bank-final` runs the timing ECO (`bank-eco`) |
| `make -C flow top-place top-cts top-route top-final` | the top's stages, against the bank views in `build/views` |
| `make eco-sources`, `make -C flow bank-eco-gds top-eco-level` | the ECO's patched sources in `build/eco/src`, the bank's layout ECO on the signed-off database, and the top with the ECO bank |
| `make -C flow handoff` | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and a plain SDC per mode, for each level of both designs, in `build/handoff` |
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
