# Sardoal-LDPC

Sardoal-LDPC is the soft-decision LDPC read engine of a phase-change storage
controller, in ASAP7. Eight placements of one channel partition
(`ldpc_channel`) each decode a rate-8/9 quasi-cyclic code (1,152 bits, circulant
size 32, four layers) with a layered offset min-sum decoder, fed by a table
builder that turns the cells' multi-reference sense results into channel LLRs.
A shared top (`sardoal_ldpc`) holds the AXI4-Lite register block, the retry
manager, the concentrator onto a 256-bit host bus, the MBIST controller for the
88 SRAM macros and the test access port. The same RTL is built in two speed
grades: for 2,000 MT/s channels with the core clock at 1.0 GHz, and for
2,133 MT/s channels with the core clock at 1,066.7 MHz (937.5 ps), in the same
outlines and with the same pins.

![The top level, placed and routed, with the eight partitions as blocks and the monitor keep-out in the spine](runs/sardoal_ldpc_routed.png)

Release 1.2 is commit 3e6bef0, release 1.1 is commit 8121c72 and release 1.0 is
commit 0bb2168; each release is named by its commit. Release 1.3 is not released
yet. It adds spare cells to the base layers of both levels at both grades, the
metal-only ECO stage, and one change of the RTL: the MBIST controller sets
refused, or done after the result bits, one `axi_clk` cycle before running
falls, so that a capture of MBIST_STATUS on the TAP that shows running at 0 also
shows the outcome of the start (interface specification, sections MBIST control
and Test access port). Both tops were laid out again for that change; the
partitions are those of the earlier candidate 0358f19, byte for byte.

A clean clone of 4b7d533 ran `make signoff-all SIGNOFF_FLAGS=--release`
(run record `runs/sense_hold_flat_reference.rst`): every level gives SIGNOFF
PASS at the release bars (29 checks for each partition, 30 for each top), and
every own check passes with its failing cases at both grades, flat timing
across the levels among them. The top's ECO repairs the sense inputs' hold from
the earlier of the top's reference register and the whole design's flat one
(specification, section Clock insertion at the partition pins). The later
commits change documents, pictures, and the latency file that the partition
abstract writes for a placed partition; every routed layout stays byte for
byte. The signoff/pending list is empty. The release notes
(`doc/release_notes.rst`) say what each release holds and what remains limited,
and the hand-off notes (`doc/handoff.rst`) are written for chip integration.

![The partition's spare clusters, framed and numbered on their 4 x 7 grid](runs/ldpc_channel_spares.png)

Release 1.3 adds:

- spare cells: 28 clusters (428 cells) in each partition on a 4 x 7 grid, and 18
  clusters (276 cells) in the top's spine, placed and fixed after global
  placement, with a spare map in the hand-off views (`make check-spares-final`,
  pictures `runs/*_spares.png`);
- the metal-only ECO stage, proved on a copy of the partition (`make eco-trial`,
  `runs/eco_trial.rst`) and, at f08452a, on a copy of the 1.3 candidate's top
  (`make eco-top-trial`);
- the MBIST status order, with the controller's assertion
  `status_before_running_falls` and its failing case on the previous order
  (`make ci-mbist-order`, in CI);
- the drop-in check of both grades against the committed interface of release
  1.2 (`flow/released/`), inside `make signoff`;
- the endpoints of every timing exception of the top against release 1.2
  (`make exception-report`, `runs/exception_endpoints*.rst`).

## Read-only write ECO of the 1.3 tops, outside the build

Release 1.4 is to answer a full-strobe write to a read-only top register with
SLVERR (interface specification, section Register map), made in metal and vias
alone (specification, section Read-only write ECO). Its ECO was made on the
routed tops of the 1.3 candidate, which the present layout replaces, so it is
not released and its files are outside the build and CI: the RTL and bench
patches and edit lists in `eco/ro_write/`, the make files `flow/ro_write.mk`,
`flow/ro_write_netlist.mk` and `flow/eco_top.mk` (no longer included by the
Makefile), and the sign-off configurations `signoff/sardoal_ldpc_ro_write.toml`
and `signoff/sardoal_ldpc_2133_ro_write.toml`. They run at commit f08452a, on
the 1.3 tops that its build makes: `make ro-write-bench`, `ro-write-bench-old`
and `ro-write-bench-reset-bad` (then in CI as `ci-ro-write`), `make [GRADE=2133]
ro-write-synth`, `ro-write-netlist`, `ro-write-equiv`, `ro-write-equiv-bad` and
`ro-write-netlist-bad`, `make [GRADE=2133] eco-top-trial` with its failing
variants, and `make [GRADE=2133] eco-ro-write`. Release 1.4 needs the ECO made
again on the present tops.

## Targets and results

Figures come from the runs named in the last column. Every figure is from the
clean clone of 4b7d533: `make signoff-all SIGNOFF_FLAGS=--release`, which runs
the sign-off command at the release bars on all four levels and the project's
own checks at both grades (run record `runs/sense_hold_flat_reference.rst`).
Its partitions are those of the 1.3 candidate 0358f19, byte for byte
(`runs/release_1_3.rst`), and its tops equal the working build's by DEF SHA-256.
The figures of release 1.2 are in `runs/release_1_2.rst`.
The RTL was frozen at commit 6d92cfe; later changes touched simulation-only
assertions (db51a32) and the macros' behavioural models (92f3ca6), which
synthesis does not read, and the MBIST controller's status order (070bbe2). Power
and IR drop are judged over the workload's full-load phase. Run records are in
`runs/`, with the runs table in `runs/README.rst`.

| target (requirements) | limit | partition, 2,000 MT/s | partition, 2,133 MT/s | top, 2,000 MT/s | top, 2,133 MT/s | source |
|---|---|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks at the release bars | SIGNOFF PASS, 29 checks at the release bars | SIGNOFF PASS, 30 checks at the release bars | SIGNOFF PASS, 30 checks at the release bars | clean clone of 4b7d533 (`runs/sense_hold_flat_reference.rst`) |
| core clock period | 1.0 / 0.9375 ns | 1.0 ns | 0.9375 ns | 1.0 ns | 0.9375 ns (AXI4-Lite 1.875 ns) | limits |
| setup at SS with 30 ps uncertainty and 5% OCV | slack >= 0 | +31.2 ps | +16.4 ps | +13.3 ps | +34.1 ps | sign-off |
| hold at SS and FF with 10 ps uncertainty, modes func, shift and capture | slack >= 0 | +7.2 ps (FF) | +10.6 ps (FF) | +10.8 ps (FF) | +5.6 ps (FF) | sign-off |
| scan capture at 100 MHz | slack >= 0 | setup +991.6 ps, hold +7.2 ps | setup +931.1 ps, hold +10.6 ps | setup +332.5 ps, hold +10.8 ps | setup +417.3 ps, hold +5.6 ps | sign-off |
| flat timing across the levels, modes func, shift and capture | slack >= 0 | | | setup +30.4 ps (SS func); hold +21.3 ps (SS capture), +2.2 ps (FF func), +2.4 ps (FF capture) | setup +26.3 ps (SS func); hold +19.6 ps (SS func and capture), +5.7 ps (FF func), +5.7 ps (FF capture) | `make check-flat-timing` |
| port budgets (sense 400, host 550, AXI 900, retry 500 ps) | as SDC | sense 500 ps, others 550 ps outside (the plan's split) | the same in ps | sdc check passes | sdc check passes | sign-off |
| hand-off SDC without the sign-off helper, at SS and FF | same slack | equal at SS and FF in every mode | equal at SS and FF in every mode | equal at SS and FF in every mode | equal at SS and FF in every mode | `make check-views-sdc` |
| drop-in against release 1.2: outlines, pins and partition placements | unchanged | 233 pins as released | 233 pins as released | 974 pins and 8 partitions as released | 974 pins and 8 partitions as released | `make check-dropin` |
| iteration length | <= 176 cycles | 176 | 176 | 176 | 176 | bench `+test=converge` |
| latency, 3 iterations | <= 600 cycles | 566 to the last `dec_` word | 566 | 569 | 569 | bench `+test=converge` |
| outline | <= 14,880 / 173,400 um2 | 14,874 um2 (95.31 x 156.06 um) | the same | 173,323 um2 (432.86 x 400.41 um) | the same | sign-off goals |
| partition utilization | 54% | 54.2% placed with the spares, 56.3% routed | 54.6% placed with the spares, 56.6% routed | | | detailed placement, sign-off |
| plain channels between partitions | <= 12 um | | | 11.83 um | 11.83 um | top floorplan check |
| SLVT share | <= 32% | 4.9% | 5.3% | 8.8% of the top's own cells, 5.2% of all | 5.3% of the top's own, 5.3% of all | `make check-slvt` |
| leakage at SS, standard cells of the whole die | idle budget | 1.518 mW, 55% of it SLVT, 6.6 uW in spares | 1.859 mW, 62% of it SLVT, 6.6 uW in spares | | | `make leakage-by-vt` |
| flops behind clock gates | >= 90% | 99.6% | 99.6% | 98.3% of the top's own, 99.5% of all | 98.3% of the top's own, 99.5% of all | `make check-gating`, spare flops left out by their tie connection |
| idle power / full load (standard cells) | <= 15% | 6.3% | 7.2% | 7.1% (5.69 of 80.36 mW) | 7.7% (6.94 of 89.65 mW) | `make check-power`, power report |
| two channels / full load | <= 40% | | | 33.0% (26.55 of 80.36 mW) | 33.5% (30.08 of 89.65 mW) | `make check-power`, power report |
| no SRAM enable while idle, but AXI table writes | none | none in every bench and gate-level run | the same benches and gate-level runs at the grade | none at the 88 macros' pins and the eight root gates | the same at the grade | benches' idle watch, sign-off gatesim, `make check-idle-bad` |
| static IR drop at full load (split 0.6% partition, 1.8% top) | 0.6% / 1.8% | 0.33% (2.05 mV) | 0.32% (1.99 mV) | 1.27% VDD, 1.57% VSS | 1.38% VDD, 1.70% VSS | sign-off |
| power at full load (SS) | | 26.95 mW; memories 16.96 mW | 29.25 mW; memories 18.11 mW (specified 17.71 mW at 1,066.7 MHz) | 219.2 mW | 237.8 mW; memories 234.0 mW | sign-off |
| cells (plan 26,000 per partition, 15,000 top) | <= 52,000 / 30,000 | 26,977 synthesized | 27,189 synthesized | 12,977 synthesized | 12,798 synthesized | sign-off size check |
| mutants caught (26 of 30, 14 of 20 control) | | 28 of 30 (17 of 20); the survivors proved to change no output | 28 of 30 (17 of 20) | 27 of 30 (17 of 20) | 27 of 30 (17 of 20) | sign-off, `make check-mutant-proofs`; the count can vary by one with machine load |
| coverage, lines and branches | >= 90% | 100% and 99.6% | 100% and 99.6% | 99.2% and 98.3% | 99.2% and 98.3% | sign-off |
| scan shift through every chain, final netlist | pass | 4 chains pass | 4 chains pass | 16 chains pass | 16 chains pass | `make check-scan` |
| no unknown control output after each reset, final netlist | pass | pass | pass | pass | pass | `make check-reset-x` |
| MBIST on the final netlist, and a planted fault | pass, fault seen | 11 macros pass, fault seen | 11 macros pass, fault seen | 88 macros pass from AXI and from the TAP, fault seen from both | the same at the grade | `make check-mbist`, `runs/mbist_netlist.rst` |
| DRC of the top's GDS | no violation | no violation in the command's sample of windows | the same | no violation in the command's draw of 361 of the 1,804 windows | the same | sign-off; the seed draws of `runs/top_drc_coverage_1_3.rst` were on the 1.3 candidate's GDS and were not run on this one |

Figures that pass through a memory are estimates, because the kit gives the
memories a typical timing view only, which the constraints derate by 10%. Power
for each workload phase, with its parts, is in the power report
(`doc/power.rst`).

## Open

- Release 1.3 is not released. The layouts of 4b7d533 are signed off in a clean
  clone (above); no release has been named from them.
- Release 1.4 is not released. Its read-only write ECO was made on the 1.3
  candidate's tops and has to be made again on the present ones.
- The tops' DRC judges the windows that the sign-off command drew: 361 of 1,804
  on the present GDS of each grade. The seed draws counted in
  `runs/top_drc_coverage_1_3.rst` were on the 1.3 candidate's tops; the
  partitions' 16 draws leave 37 and 36 of 160 windows not run
  (`runs/drc_coverage_1_3.rst`).
- The whole design's flat timing counts the top's port budgets from a register
  near the mean of all registers, nearly all in the partitions, and sign-off of
  the top from a top register. The ECO repairs the sense inputs' hold from an
  estimate of the flat reference (`flow/top/flat_reference.tcl`), with margins
  of 18 ps (FF) and 26 ps (SS) for what the partitions' timing views read
  better than flat timing; those margins are set from the views' error
  measured on the layouts of both grades (run record
  `runs/sense_hold_flat_reference.rst`: up to 13.8 ps at FF and 21.9 ps at SS),
  not derived. The top's other core-clock inputs, which end at top registers,
  are repaired from the top's own reference alone: at 2,000 MT/s the flat
  timing reads `rty_ready` into `u_retry_manager.valid_q` with +2.2 ps of hold
  at FF. The clock tree stage's delay-cell margin and the faster grade's last
  hold pass are set from gaps measured on one layout
  (`runs/mbist_status_order.rst`).
- The excepted endpoints of the top are now 128 at 2,000 MT/s and 132 at
  2,133 MT/s (sign-off's exceptions check); `runs/exception_endpoints*.rst`
  lists those of the 1.3 candidate's tops and was not generated again.
- The four TAP crossing exceptions of the top also cover scan inputs of chain
  stitches between TAP and core registers (`runs/exception_endpoints*.rst`).
  Their written reasons now name them; the exceptions were not narrowed, since
  a `-through` a scan input is not enumerated by the timer's path search and a
  `-to` all scan inputs would take in paths inside `tck`.
- The idle watch judges only the cycles in which the bench, from the traffic it
  drives, takes a partition to be idle, and errs towards busy; a write enable of
  the mixture memory is accepted during any MIX write, at any moment of it.
- The memories have a typical timing view only, so figures through them are
  estimates at both grades.
- The ECO trial's `nets_rerouted` goal is typed into its configuration, not
  taken from the edit list, and a rerouted tie net is routed whole.

## Building

The build needs the installed tools of the `chip` machine: the sign-off command
`signoff`, OpenROAD, KLayout, Verilator and Python 3 with NumPy, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` names
with their versions. Tool command lines live only in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`): model checks, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition flow through placement, equivalence of the placed netlist with the RTL, `signoff run --early` on both levels in every mode, the floorplan checks with their failing cases, the idle watch's failing cases, and the MBIST status order test with its failing case (`ci-mbist-order`) |
| `make GRADE=2133 <target>` | any target below for the 2,133 MT/s grade, in `build/channel_2133` and `build/top_2133` with the grade's constraints and sign-off configurations; without `GRADE`, the 2,000 MT/s grade |
| `make signoff-all` | `make signoff` of both grades from one command: the 2,000 MT/s floorplans first, then both grades side by side, with logs `build/signoff_2000.log` and `build/signoff_2133.log` |
| `make [GRADE=2133] check-dropin`, `check-dropin-bad` | the grade's partition abstract, partition DEF and top DEF against the released interface of release 1.2 in `flow/released/` (outline, every pin, the eight partitions' placement), and the same on copies with a moved partition pin and top pin, which must fail; both run in `make signoff` |
| `make released-interface RELEASE_BUILD=DIR RELEASE=N` | writes `flow/released/`, the released interface reduced from a build of release N, which both grades keep |
| `make [GRADE=2133] exception-report EXCEPTIONS_RELEASE=N EXCEPTIONS_RELEASE_SOURCE=DIR` | the endpoints that each timing exception of the top covers, on the final netlists of this build and of a clone of release N with its build, with the kind of each endpoint (`runs/exception_endpoints*.rst`) |
| `make [GRADE=2133] picture-spares` | pictures of the final partition and top with every spare cluster framed and numbered (`runs/*_spares.png`), from the final DEFs as they stand |
| `make check-spares`, `check-spares-final`, `check-spares-bad`, `check-spare-rule-bad` | the spare clusters of the placed partition (in CI) and of the final layouts of both levels against the specification's mix, count and grid; a copy without one cluster, and copies with a spare flop clocked but off the chains, which must fail |
| `make released-top-pins PINS_RELEASE_BUILD=DIR PINS_RELEASE=N` | writes `flow/top/released_pins.def`, the released top's signal pins, which every later top floorplan keeps |
| `make leakage-by-vt` | standard-cell leakage at SS by threshold voltage, for each level and the whole die |
| `make timing-classes`, `timing-classes-top` | the worst setup path of each path class in the placed and routed layouts, for run records |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs the sign-off command on each, then the project's own checks and the mutant proofs, then writes the hand-off views and times them; it ends with each level's verdict line as the sign-off command printed it; `SIGNOFF_FLAGS=--release` runs the sign-off command at the release bars |
| `make check-mutant-proofs` | proofs that the partition's surviving mutants 0, 25 and 28 change no output (`formal/`), and with `-bad` that changed mutants fail |
| `make check-idle-bad` | the partition bench's idle watch on copies of the RTL with a check-store read enable and the root gate's test enable tied high; passes only when the bench fails |
| `make power-report` | the power report's figures tables from the workload power and the sign-off reports |
| `make drc-seeds-top`, `make drc-windows` | the top's drc check with other seeds (`DRC_SEEDS`), and the union of the windows that the runs covered, with the windows not seen by region (spine, channels, partition interiors, edge strips, keep-out) |
| `make drc-seeds-channel`, `make drc-windows-channel` | the same for the partition (`DRC_CHANNEL_SEEDS`; regions: memory columns, the logic between them, the north memory, the edges); `drc-windows-bad` and `drc-windows-channel-bad` pass only when the count fails on an empty window file, and for the partition also on a run of another GDS and on a DEF without its memories |
| `make views`, `make check-views-sdc` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF in func and, for the top, in shift, netlist, SPEF, and an SDC of each mode that stands alone) in `build/views/`, and the timing of each level and mode with both SDC files |
| `make eco-trial`, `eco-trial-signoff` | the metal-only ECO stage on a copy of the routed partition with the trial edit list `eco/trial/edits.txt` (two spare inverters in series in one net) in `build/eco_trial/`, and its sign-off run with `signoff/ldpc_channel_eco_trial.toml`; `eco-trial-moved-bad` and `eco-trial-extra-net-bad` pass only when the frozen check fails on a moved cell and the `nets_rerouted` goal on one more rerouted net; `eco-trial-drc-seeds` runs the drc check with other seeds and lists the windows that the runs covered |
| `make mbist-order-bench`, `mbist-order-bench-previous` | the top bench's mbist, tap and tap_parked tests on the RTL, where the MBIST controller's assertion `status_before_running_falls` must not fire, and the mbist and tap tests on a copy of the RTL with the previous order of the status bits, where it must fail the runs (twice and once) |
| `scripts/gds_digest.py GDS...` | the SHA-256 of each GDS without its header dates, to compare two streams of one layout |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the partition's stages, each saving a database in `build/channel/` |
| `make place-top`, `route-top` and the other targets of `flow/top/top.mk` | the top's stages in `build/top/` |

`build/` is a scratch folder. Every layout stage of both levels is redone when
the content of its inputs changes, and only then.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification (the plan, with floorplan and clocking), the interface specification, the design review table, the hand-off notes, the integration notes, the verification plan, the power report and the release notes |
| `model/` | the bit-exact reference model, the encoder, the media channel and the generator of `tests/cases/` |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds behavioural models of the three SRAM macros |
| `tb/` | the self-checking benches of both levels, and the package through which the macro models show their pins |
| `constraints/` | SDC of each level in the modes `func`, `shift` and `capture` for each grade (`*_2133*.sdc` at 2,133 MT/s), and the partitions' exceptions for a flat read of the top |
| `flow/` | the layout stages of the partition and the top, and the make rules of the own checks |
| `scripts/`, `tests/signoff/` | the project's own checks: scan shift, four-state reset, MBIST netlist simulation, power ratios, SLVT share, gated flops, flat timing, floorplan, spare grid, DRC window coverage |
| `formal/` | the proofs of the partition's surviving mutants |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `eco/` | the edit lists of metal-only ECOs, with any RTL or test patch that goes with them |
| `runs/` | the runs table, a record of each run that decided something, layout pictures and the sign-off record |
| `tools/` | tool-specific command lines, the synthesis scripts and hooks |
