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

The picture is the whole cache as routed in run `top_route_8` (ab60a26,
after its timing ECO and marker fix, the database of its sign-off run):
eight banks from the bank's GDS, each with its data macros along the outer
edge and its tag row across the middle, the spine between the rows,
the strip along the south (interface) edge and the north margin along the
top, and the top's M7 (red) over the banks
(`make -C flow top-picture`). The routed bank alone is in
`runs/tic_bank_final.png` (run `bank_route_2`).

## Targets

Figures from the typical-only SRAM views (every slack, power and drop) are
estimates.

| target | specification | measured | commit, run |
|---|---|---|---|
| clock, setup | 937 ps at SS, 28 ps uncertainty, 5% OCV | bank +2.1 ps (sign-off, rebuilt); top -151.0 ps at SS func on top_route_8 after its timing ECO with the top's global route settings (sign-off's slack check, 127 endpoints, the miss chain; TT and FF met); -607.8 ps in its first final stage, whose ECO reroute made detours; flat timing not run on this build | b38ec1a bank; a2397bd top_route_8 |
| clock, hold | 8 ps uncertainty, SS and FF | bank +5.6 ps at FF (sign-off); top +4.8 ps, every corner (sign-off's slack check, top_route_8); flat timing not run on this build | b38ec1a bank; a991862 top_route_8 |
| clock balance, top and banks | bank registers at the top registers' mean | top_route_5: every bank's registers within -0.6 and +1.9 ps of the top registers' mean (625.6 ps at SS) against bank views timed without wires, so about 59 ps after it with the views timed on wires (286.7 ps bank latency); top_route_6 (views with wires): roots balanced within -12.1 and +6.9 ps at SS after the tree (flow, placement parasitics) | 5fdd465 top_route_5; 92910b8 top_route_6 (in progress) |
| clock skew at port registers | within 5% of the period or 30 ps of the mean | bank: 61.4 ps skew, port skew 39.0 ps at SS (sign-off); top: clock check passes, latency 639.1 ps, skew 121.7 ps, port skew 33.1 ps, clock slew 52.0 ps at TT (sign-off, routed top_route_5) | a16afac bank_route_3; 28efaec top_route_5 |
| sustained hits | at least 34 GB/s | 34.15 GB/s (frozen and ECO design) | a16afac bank sign-off run (bench); 33bcd59 ECO bench |
| fetch latency | at most 8 cycles | 7 | same runs |
| snoop latency | at most 8 cycles | 6; the ECO's directed cases acknowledge at 6, 7 or 8 | same runs |
| sweep | at most 40 cycles | 37 to 38 over the runs | a16afac |
| SLVT share | at most 32% | 0% (bank 20,091 cells; the top's flow uses LVT and RVT only) | caac1d3 flow, `make check-slvt` on bank_route_2 |
| start utilization | 54% | bank 54.00% | c94d914, `make check-utilization` |
| channel width | at most 12 um | north fill floorplan (release): channels 8.1 um, spine 11.88 um, south strip 11.88 um, north margin 11.34 um (not a channel); `make check-channels` passes on top_route_7's floorplan. The strip floorplan of top routes 3 to 6 had a 17.01 um strip | e564103 top_route_7; 17ff12f runs/top_place_5.rst |
| static IR drop | 1% bank, 2% top | bank 0.79% (5.5 mV); top VDD 1.10% (7.67 mV), VSS 1.14% (7.98 mV) at 149.4 mW (sign-off, routed top_route_8, north floorplan with 0.216 um M5 straps) | a16afac bank_route_3; a991862 top_route_8 |
| power | reported | bank 65.2 mW on the workload at TT, 60.9 mW of it in the SRAMs; cache 149.4 mW (sign-off, top_route_8), most of it the banks' stated figures (estimates) | b38ec1a bank; a991862 top_route_8 |
| size | about 173,000 cells placed | eight banks of 20,091 (macros in, taps and fill out) and a top of 17,488 after detailed routing (top_route_5, before its ECO) or 18,830 after the global route stage (top_route_6): 178,216 to 179,558, 3.0 to 3.8% over (estimates) | bank_route_3; 5fdd465 top_route_5; 92910b8 top_route_6 |
| coverage | 90% of lines and branches | 100% and 100% | a16afac (bank), CI (top) |
| mutants | 26 of 30 and 14 of 20 | bank 90% and 100% of controls | a16afac bank_route_3 |
| port budgets | locked limits | met at the bank (sign-off sdc and slack) | a16afac |
| scan | 16 chains through every bank | the bank's 16 chains of 190 or 191; the top's chains not flushed on this build | `make check-scan` on bank_route_2 |
| four-state reset | no control output unknown after reset | none, on the RTL, the bank netlist in eight places and the top netlist | c94d914, `make check-reset-x` |
| ECO size | under 3% of the bank's instances | 52 new, 74 changed (resized, 17 of them moved) and 36 removed cells: 162, 0.81% of 20,091 (`eco_count.py`); 0.89% by sign-off's goal; no untouched cell moved (53 names excepted, generated by `scripts/eco_frozen_except.py`); ECO bank setup +2.5 ps SS, hold +5.2 ps FF (estimates) | 7bc7353, 84a98f3 bank_eco_1 (SIGNOFF PASS, recorded) |

`tic_bank` is **signed off**: SIGNOFF PASS with `--record` on the bank
built from an empty build folder at b38ec1a (figures in `runs/signoff.csv`;
the same outline, pins and views as bank_route_3 of a16afac, setup +2.1 ps
against +2.4 ps). Its abstract and Liberty views are committed in
`views/tic_bank`, and the top is built against them. The ECO bank
(`signoff/tic_bank_eco.toml`) was signed off in bank_eco_1 (84a98f3, 0.89% of
the bank changed by sign-off's own count), but built again on the present
flow it misses setup by 39.1 ps after its reroute (pending row). The top
`tic_icache` is **not signed off**. Its release build, top_route_8 on the
north fill floorplan, routes without a routing marker after the new marker
fix, and its whole sign-off run fails only slack and electrical: DRC, LVS,
IR drop (1.10% VDD, 1.14% VSS), clocks, levels and hold pass. Its first
final stage's ECO rerouted without the top's global route settings and made
long detours (-607.8 ps). With them (a2397bd) the detours are gone and the
misses are -151.0 ps of setup at SS on the miss chain and 19 slew pins,
against +3.4 ps on the ECO's own estimate; a second repair on the extraction
after the ECO's reroute is next (`runs/top_route_8.rst`). No whole sign-off run of the top has
passed yet. The ECO top, its sign-off and the hand-off of the top have not
been run.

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
- The hand-off target for the bank (`make -C flow handoff-bank`, with a
  manifest, one SPEF for every corner and the SDC round trip).
- The project's own checks, each seen to fail on its bad input.

Open (each sign-off miss also stands in `signoff/pending`):

- The top: a second timing repair on the extraction after the ECO's
  reroute (-151.0 ps, 19 slew pins), a passing whole sign-off run and record, flat timing, the clock
  tree check and the scan flush on the routed top.
- The ECO bank on the present flow: a second timing repair on its extraction
  after the reroute (39.1 ps setup miss), then its sign-off and record.
- The ECO top (`make -C flow top-eco-level`), its sign-off run
  (`signoff/tic_icache_eco.toml`), ECO flat timing and the ECO hand-off.
- The top's hand-off views, the release run `make -j 6 signoff` (about 7.5
  hours expected at the middle of the stage times), and release 1.0.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: design files, reference-model tests, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the bank flow through placement with its checks, `signoff run --early` at both levels |
| `make -j 6 signoff` | the release run: both designs at both levels from a clean checkout to GDS and views, `signoff run` on every configuration, the project's own checks and flat timing, stages side by side within 15 threads; each miss is printed at the end, and the run fails while any stands |
| `make model` | the two protocol models (rumur), outside CI |
| `make -C flow bank bank-cts bank-route bank-final bank-views` | the bank's stages, each from the database of the one before; `bank-final` runs the timing ECO (`bank-eco`) |
| `make -C flow top-place top-cts top-route top-final` | the top's stages, against the committed bank views in `views/tic_bank` (`bank-views-check` compares them with the bank build's own), on the north fill floorplan (`ICACHE_FLOORPLAN=strip` builds the earlier strip floorplan); `top-detail-route` runs detailed routing alone, `top-route-resume` restarts the global route stage's repair from its saved route, `top-picture` draws the routed GDS |
| `make eco-sources`, `make -C flow bank-eco-gds top-eco-level` | the ECO's patched sources in `build/eco/src`, the bank's layout ECO on the signed-off database, and the top with the ECO bank, ending with its generated `[frozen]` except list (`top-eco-except`) |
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
