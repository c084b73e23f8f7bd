# Ticking-IC

Ticking-IC is the 64 KB virtually tagged L1 instruction cache of an eight-core
application processor, one copy a core, in ASAP7 at 1.067 GHz. Fetches hit on
ASID-tagged virtual tags without translation and return one 32-byte block a
cycle; physical snoops search a reverse tag array whose entries point back at
their virtual lines. The top level `tic_icache` steers fetches, fills and
snoops to eight placements of the hardened bank partition `tic_bank` (8 KB,
four virtual-tag, four reverse-tag and eight data macros, and two fill-buffer
entries), 128 SRAM macros in all.

![routed cache](runs/tic_icache_routed.png)

The picture is the whole cache as routed and signed off in run
`top_route_10` (the committed final stage, four timing ECO passes, on top
route 8's routed database), which the release run `release_1` rebuilt byte
for byte:
eight banks from the bank's GDS, each with its data macros along the outer
edge and its tag row across the middle, the spine between the rows,
the strip along the south (interface) edge and the north margin along the
top, and the top's M7 (red) over the banks
(`make -C flow top-picture`). The routed bank alone is in
`runs/tic_bank_final.png` (run `bank_route_2`).

## Targets

Figures from the typical-only SRAM views (every slack, power and drop) are
estimates. The release run `release_1` (f5f9e83, tag `v1.0`) made every
sign-off, flat timing and own-check figure of this table again, with the same
values where a row names no other.

| target | specification | measured | commit, run |
|---|---|---|---|
| clock, setup | 937 ps at SS, 28 ps uncertainty, 5% OCV | bank +2.1 ps (sign-off, rebuilt); ECO bank +1.8 ps (sign-off, recorded); top +1.8 ps at SS func (sign-off, recorded; TT +167.0 ps, FF +216.4 ps, shift +165.6 ps); ECO top +1.8 ps (sign-off, recorded; its layout is the frozen top's); flat, both levels, every register clock pin timed (27,869 of 27,869): func +1.1 ps, shift +137.5 ps at SS (ECO design +1.1 and +136.5 ps; rebuild_2, on release 1.0's databases rebuilt byte for byte) | b38ec1a bank; 024e79b bank_eco_2; 98dc28f top_route_10; ba5d140 rebuild_2 (flat, `runs/rebuild_2.rst`) |
| clock, hold | 8 ps uncertainty, SS and FF | bank +5.6 ps at FF (sign-off); ECO bank +5.1 ps; top +5.6 ps at FF, +27.8 ps at SS (sign-off, recorded); flat +5.6 ps at FF and +27.4 ps at SS in both modes, every register timed (ECO design +5.1 and +27.4 ps; rebuild_2) | b38ec1a bank; 024e79b bank_eco_2; 98dc28f top_route_10; ba5d140 rebuild_2 (flat) |
| clock balance, top and banks | bank registers at the top registers' mean | flat on the signed-off top_route_10: the banks' registers 33.9 ps after the top's at SS (743.6 against 709.7 ps) and 19.2 ps at FF; the tree (`post_cts.tcl`) sets the top's late arrival against the view's mean of early and late latency, and the fill paths into the banks (+16.2 ps flat) rest on the difference, so it is kept | 98dc28f top_route_10 |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | bank: 61.6 ps skew, port skew 39.1 ps at SS (sign-off, release_1; 61.4 and 39.0 ps at a16afac); top: sign-off's clock check passes; `make check-clock-tree-top` on the signed-off top_route_10: 741 port registers within 40.9 ps of their mean (limit 46.9 ps), insertion 706.1 ps and skew 57.2 ps at SS, 450.3 ps and 36.7 ps at FF; column taps 434.6 to 451.9 ps with 51.1 to 53.0 ps of common-path credit at SS | a16afac bank_route_3; 98dc28f top_route_10 |
| sustained hits | at least 34 GB/s | 34.15 GB/s (frozen and ECO design) | a16afac bank sign-off run (bench); 33bcd59 ECO bench |
| fetch latency | at most 8 cycles | 7 | same runs |
| snoop latency | at most 8 cycles | 6; the ECO's directed cases acknowledge at 6, 7 or 8 | same runs |
| sweep | at most 40 cycles | 37 to 38 over the runs | a16afac |
| SLVT share | at most 32% | 0% (bank 20,091 cells; the routed top and the whole cache, `make check-slvt` on the signed-off top_route_10) | caac1d3 flow; 98dc28f top_route_10 |
| start utilization | 54% | bank 54.00% | c94d914, `make check-utilization` |
| channel width | at most 12 um | north fill floorplan (release): channels 8.1 um, spine 11.88 um, south strip 11.88 um, north margin 11.34 um (not a channel); `make check-channels` passes on top_route_7's floorplan. The strip floorplan of top routes 3 to 6 had a 17.01 um strip | e564103 top_route_7; 17ff12f runs/top_place_5.rst |
| static IR drop | 1% bank, 2% top | bank 0.79% (5.5 mV); top 1.13% (7.94 mV), the worse rail, at 149.4 mW (sign-off, recorded, north floorplan with 0.216 um M5 straps) | a16afac bank_route_3; 98dc28f top_route_10 |
| power | reported | bank 65.2 mW on the workload at TT, 60.9 mW of it in the SRAMs; cache 149.4 mW (sign-off, recorded), most of it the banks' stated figures (estimates) | b38ec1a bank; 98dc28f top_route_10 |
| size | about 173,000 cells placed | eight banks of 20,091 (macros in, taps and fill out) and a top of 20,625 placed cells (sign-off's count on the signed-off top_route_10; its final report counts 20,633 with the eight banks): 181,353, 4.8% over (estimate) | bank_route_3; 98dc28f top_route_10 |
| coverage | 90% of lines and branches | 100% and 100% | a16afac (bank), CI and 98dc28f top_route_10 sign-off (top) |
| mutants | 26 of 30 and 14 of 20 | bank 29 of 30 (96.7%) and 20 of 20 controls; top 28 of 30 (93.3%) and 20 of 20 controls; ECO bank 29 of 30 and 20 of 20; ECO top 29 of 30 and 18 of 20 (`signoff run --only design,bench,coverage,mutants` after the tests for top_route_10's survivors). The survivors left (the frozen design's victim clear, the lock-up latch clock, the miss queue's second place, and the ECO's early release) change nothing at the pins by the reasoning in the verification plan, which is not a proof. At v1.0 (release_1): bank 90%, top 86.7% and 70% of controls | 70b1aa1, cb039ee; top_route_10's list in `runs/top_route_10.rst` |
| port budgets | locked limits | met at the bank and at the top (sign-off sdc and slack), and flat across both levels | a16afac; 98dc28f top_route_10 |
| scan | 16 chains through every bank | the bank's 16 chains of 190 or 191; the routed top's chains through all eight banks shift with 0 failures over 1,797 cycles (`make check-scan-top`) | `make check-scan` on bank_route_2; 98dc28f top_route_10 |
| four-state reset | no control output unknown after reset | none, on the RTL, the bank netlist in eight places and the top netlist | c94d914, `make check-reset-x` |
| ECO size | under 3% of the bank's instances | 55 new, 94 changed (76 with another master, 28 moved or turned) and 36 removed cells: 185, 0.92% of 20,091 (`eco_count.py`); 0.97% by sign-off's goal; 64 names excepted from the frozen check (36 removed, 10 resized and moved, 18 row neighbours shoved aside by at most 0.216 um), generated by `scripts/eco_frozen_except.py`; ECO bank setup +1.8 ps SS, hold +5.1 ps FF (estimates) | 024e79b bank_eco_2 (SIGNOFF PASS, recorded) |

`tic_bank` is **signed off**: SIGNOFF PASS with `--record` on the bank
built from an empty build folder at b38ec1a (figures in `runs/signoff.csv`;
the same outline, pins and views as bank_route_3 of a16afac, setup +2.1 ps
against +2.4 ps). Its abstract and Liberty views are committed in
`views/tic_bank`, and the top is built against them. The ECO bank
(`signoff/tic_bank_eco.toml`) is **signed off** again on the present flow
(bank_eco_2, 024e79b: SIGNOFF PASS with `--record`, 0.97% of the bank
changed by sign-off's own count, setup +1.8 ps). The top `tic_icache` is
**signed off**: SIGNOFF PASS with `--record` on top_route_10, the
committed flow's final stage (four timing ECO passes that changed cells, one
that found nothing to do) on top route 8's routed database, which the release run
rebuilds byte for byte: setup +1.8 ps at SS, hold +5.6 ps at FF, DRC and LVS
clean, IR drop 1.13% (7.94 mV) on the worse rail (`runs/top_route_10.rst`).
Top route 9 had reached SIGNOFF PASS first (+6.5 ps, through passes made at
five flow commits, `runs/top_route_9.rst`); its record was replaced so that
the release run's record check compares with the database that it
rebuilds. Flat timing on the sign-off outputs (every bank copy with its
SPEF, all 27,869 register clock pins timed in both modes) passes on release
1.0's databases, rebuilt byte for byte (`runs/rebuild_2.rst`): func setup
+1.1 ps and hold +27.4 ps at SS, hold +5.6 ps at FF; shift setup +137.5 ps,
hold +27.4 ps and +5.6 ps; the ECO design's passes too (shift setup
+136.5 ps, hold +5.1 ps at FF in both modes). The project's own checks pass
on the signed-off top. The ECO top (`make -C flow top-eco-level`: the ECO bank's
views and GDS in all eight places) needed no repair of the frozen top's
layout, and is **signed off**: SIGNOFF PASS with `--record`, its frozen
check (started from the frozen top's final database written as DEF) passing
7 of 7 items, setup +1.8 ps. The hand-off views of both levels of both
designs are built (`make -C flow handoff`).

Release 1.0 (tag `v1.0`) is the release run `release_1`: `make -j 6 signoff`
from a clean clone of f5f9e83 with an empty build folder, 0 misses in 4 h 7
min. It gave every figure above again, with SIGNOFF PASS on all four
configurations (`runs/release_1.rst`).

## RTL freeze

The RTL is frozen at commit e6ad177. Changes after the first freeze at
c94d914 name their reason in the commit: e6ad177 registers the miss request
chain beside column 0, for the 88 ps setup miss of top_route_2's sign-off
run. The late ECO changes the bank only as the patches in `eco/`.

## Status

Closed:

- Specification (`doc/`), review table (rows 1 to 36), reference model and
  trace checker, protocol models (`make model`), RTL of both levels,
  testbench (twelve runs, all passing), constraints for `func` and `shift`
  at both levels.
- The bank from RTL to GDS with clock tree, routing, fill, a timing ECO on
  the routed database, signed off, and rebuilt from a clean build folder to
  the same database. Its timing views are now written on their extracted
  parasitics (mean register latency 286.7 ps at SS, 175.8 ps at FF).
- The late ECO's specification (`doc/eco.rst`, and the interface
  specification's ECO section, with the acknowledge status stated as a
  guarantee for L2), its RTL, model and bench patches in `eco/`
  (`make eco-sources`), and its bench on the patched RTL: 15 of 15 items,
  34.15 GB/s, every case row acknowledged within 8 cycles.
- The hand-off views of every level of both designs (`make -C flow
  handoff`: frozen bank and top, ECO bank and top, each with a manifest, one
  SPEF for every corner and the SDC round trip), built on the signed-off
  databases named above.
- The project's own checks, each seen to fail on its bad input; on the
  signed-off top_route_10: reset X, SLVT share, utilization, channels, the
  scan flush (0 failures over 1,797 cycles) and the clock tree at the port
  registers pass.
- The top and the ECO top signed off (top_route_10, SIGNOFF PASS recorded)
  and flat timing met in both modes for both designs with every register
  clock pin timed (`runs/rebuild_2.rst`; release_1 had timed shift mode
  without the registers behind the clock gates).
- The ECO bank on the present flow, signed off (bank_eco_2).
- The static crossing entry of both tops names `miss_entry[1]` of each bank
  and the one request register bit that it reaches (3fa4a1b); the crossings
  check passes on both tops' final databases with exactly those eight
  crossings under it, and both tops' whole sign-off runs on the changed
  configurations end in SIGNOFF PASS with release 1.0's figures
  (`runs/rebuild_2.rst`).
- Release 1.0: `make -j 6 signoff` in a fresh clone of f5f9e83 with an empty
  build folder ended with 0 misses after 4 h 7 min (`runs/release_1.rst`).
  All four configurations reached SIGNOFF PASS, flat timing and the own
  checks passed, and the top's routed and final databases are byte for byte
  those of top_route_10. The tag `v1.0` is the commit that adds this record,
  which changes only `README.md` and `runs/`.

Open (no sign-off miss stands; `signoff/pending` is empty):

- `-allow_congestion` in the top's global route: overflow 2 in two M6 tiles
  over banks 2 and 6 (`runs/top_route_8.rst`). The cause is the M7 strap
  pitch of 10.8 um, which puts a strap pair inside every bank's cluster of
  climbing edge pins. Straps at 11.52 um (nine to the column pitch) leave a
  gap over every cluster, and on top route 8's tree database the global route
  then ends with overflow 0 and the same setup after repair (+31.7 ps), drop
  1.14% (`runs/top_route_11.rst`). The flow builds them with
  `ICACHE_M7_STRAPS=gap`; the default keeps release 1.0's straps. Top route
  12 is the closure on them, from placement on (`runs/top_route_12.rst`):
  its global route ended with overflow 0 without `-allow_congestion`, and
  its detailed route with 2 markers, but its whole sign-off run ended in
  SIGNOFF FAIL on two slew pins alone (0.3327 and 0.3224 ns against
  0.32 ns), whose drivers' resizes found no room under the ECO's shove limit.
  The timing ECO now gives such a cell its old master's LVT twin in place
  (same footprint and pins, no net routed again) or the nearest gap within
  3 um (38850b4, gap straps only). Top route 13 (`runs/top_route_13.rst`,
  `runs/top_route_13.png`) rebuilt the top on the gap straps from synthesis
  with it and reached **SIGNOFF PASS** (setup +8.4 ps at SS, hold +4.8 ps at
  FF, drop 1.146%, DRC and LVS clean, no `-allow_congestion` in the global
  route); the own checks and the clock tree check pass on it. Flat timing
  fails in `func` at SS by -15.1 ps on 8 endpoints: one BUFx6f drives
  `fill_data[65]` of both banks of column 3 over 304 um, and behind each
  bank's pin the bank's own 19 fF wire to its input buffer takes the slew
  to 1,065 ps, which the bank's view models only as pin capacitance. So the
  gap straps are not the default yet, `-allow_congestion` stays in release
  1.0's flow, and `runs/signoff.csv` keeps release 1.0's figures. The
  cause lies before the bank's wire: the slew at the two bank pins is
  already about 1 ns in the top's own view, and 709 bank input pins are
  over the cells' 0.32 ns limit (1,281 over 250 ps), since the bank's timing view gives its inputs no
  `max_transition` and the top's constraints set none, so neither the
  flow's repair nor sign-off limits the slew there. Next: that limit, then
  the top again from the global route stage.
- Slew into the banks, release 1.0 included: release 1.0's flow rebuilt to
  its global route stage leaves 233 bank input pins over 0.32 ns (up to
  1,075 ps, estimated on the global routes; `runs/top_route_13.rst`), which
  no repair and no check of the top limits, for the reason above. Release
  1.0's sign-off and flat timing passed with them; its final database was
  not measured.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: design files, reference-model tests, the clock gates' Liberty correction (`check-gate-liberty`), `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank flow through placement with its checks, `signoff run --early` at both levels |
| `make -j 6 signoff` | the release run: both designs at both levels from a clean checkout to GDS and views, `signoff run` on every configuration, the project's own checks and flat timing, stages side by side within 15 threads; each miss is printed at the end, and the run fails while any stands |
| `make model` | the two protocol models (rumur), outside CI |
| `make -C flow bank bank-cts bank-route bank-final bank-views` | the bank's stages, each from the database of the one before; `bank-final` runs the timing ECO (`bank-eco`) |
| `make -C flow top-place top-cts top-route top-final` | the top's stages, against the committed bank views in `views/tic_bank` (`bank-views-check` compares them with the bank build's own), on the north fill floorplan (`ICACHE_FLOORPLAN=strip` builds the earlier strip floorplan, `ICACHE_M7_STRAPS=gap` the M7 straps of top routes 11 to 13); `top-detail-route` runs detailed routing alone, `top-route-resume` restarts the global route stage's repair from its saved route, `top-eco-dry` runs a timing ECO pass's repair alone on the latest extraction (nothing written), `top-picture` draws the routed GDS |
| `make eco-sources`, `make -C flow bank-eco-gds top-eco-level` | the ECO's patched sources in `build/eco/src`, the bank's layout ECO on the signed-off database, and the top with the ECO bank, ending with its generated `[frozen]` except list (`top-eco-except`) |
| `make -C flow handoff` | GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, and a plain SDC per mode, for each level of both designs, in `build/handoff` |
| `make -C flow top-congestion top-bumps` | the top's first global route, and the bump plan of its floorplan |
| `make checks` | the project's own checks (reset X, scan shift, SLVT share, utilization, channels) |
| `make check-clock-tree flat-timing` | clock skew and insertion at port registers, and flat timing across both levels from the sign-off outputs, every register clock pin timed; `make flat-timing-bad flat-timing-bad-gate` must fail |
| `make check-gate-liberty` | the clock gates' Liberty correction (`scripts/gate_liberty.sh`) on one gated and one plain register with `scan_en` at 1 (in CI) |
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
