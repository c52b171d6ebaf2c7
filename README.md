# Sardoal-LDPC

Sardoal-LDPC is the soft-decision LDPC read engine of a phase-change storage
controller, in ASAP7 at 1.0 GHz. Eight placements of one channel partition
(`ldpc_channel`) each decode a rate-8/9 quasi-cyclic code (1,152 bits, circulant
size 32, four layers) with a layered offset min-sum decoder, fed by a table
builder that turns the cells' multi-reference sense results into channel LLRs.
A shared top (`sardoal_ldpc`) holds the AXI4-Lite register block, the retry
manager, the concentrator onto a 256-bit host bus, the MBIST controller for the
88 SRAM macros and the test access port.

![The top level, placed and routed, with the eight partitions as blocks and the monitor keep-out in the spine](runs/sardoal_ldpc_routed.png)

Both levels are signed off. Release 1.1 is commit 8121c72, tagged `v1.1`;
release 1.0 is commit 0bb2168, tagged `v1.0`, and still builds from its own
commit. `make signoff` in a clean clone of 8121c72 rebuilt both layouts and gave
SIGNOFF PASS for the partition `ldpc_channel` (29 checks) and the top
`sardoal_ldpc` (30 checks), and `signoff run --release` gave SIGNOFF PASS at
both levels (runs 12 and top 16). The signoff/pending list is empty. The release
notes (`doc/release_notes.rst`) say what each release holds and what remains
limited, and the hand-off notes (`doc/handoff.rst`) are written for chip
integration.

Release 1.1 keeps the layouts of 1.0 and adds:

- a scan capture mode (`scan_mode` 1, `scan_en` 0, every register on `tck`),
  timed by sign-off at both levels and by the flat timing check; the 1.0
  layouts meet it, so no ECO was needed (run 11 and top 15);
- benches that watch every macro's enable pins and each partition's root clock
  gate while the partition is idle, on the RTL and on every netlist; they catch
  the partition's mutant 15 and the top's survivor at a root gate;
- hand-off SDC files of every level and mode that stand alone, with each port
  budget written out, and the top's Liberty in scan shift as well as func;
- content stamps on every layout stage of the top, so that a fresh checkout
  over an existing build reruns nothing.

## Targets and results

Figures come from the runs named in the last column; the clean rebuild of
release 1.1 gave the same sign-off figures (`runs/release_1_1.rst`). The RTL was
frozen at commit 6d92cfe; later changes touched simulation-only assertions
(db51a32) and the macros' behavioural models (92f3ca6), which synthesis does
not read. The layouts are those of run 06 (partition) and run top 11 (top).
Power and IR drop are judged over the workload's full-load phase. Run records
are in `runs/`, with the runs table in `runs/README.rst`.

| target (requirements) | limit | partition `ldpc_channel` | top `sardoal_ldpc` | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, also at the release bars | SIGNOFF PASS, 30 checks pass, also at the release bars | clean rebuild of 8121c72, runs 12 and top 16 |
| core clock, setup at SS with 30 ps uncertainty and 5% OCV | slack >= 0 | +31.1 ps | +42.2 ps | sign-off |
| hold at SS and FF with 10 ps uncertainty, modes func, shift and capture | slack >= 0 | +8.0 ps (func and capture, FF) | +8.0 ps (shift and capture, FF) | sign-off |
| scan capture at 100 MHz | slack >= 0 | setup +996.5 ps, hold +8.0 ps (FF) | setup +456.6 ps, hold +8.0 ps (FF) | sign-off, run 11 and top 15 |
| flat timing across the levels, modes func, shift and capture | slack >= 0 | | setup +42.2 ps (SS); hold +17.7 ps (SS func), +1.8 ps (SS capture), +8.9 ps (FF func), +2.7 ps (FF capture) | `make check-flat-timing` |
| port budgets (sense 400, host 550, AXI 900, retry 500 ps) | as SDC | sense 500 ps, others 550 ps outside (the plan's split): sdc check passes | sdc check passes | sign-off |
| hand-off SDC without the sign-off helper | same slack | equal worst setup and hold at SS in every mode | equal in every mode | `make check-views-sdc`, `runs/views_sdc.rst` |
| iteration length | <= 176 cycles | 176 | 176 | bench `+test=converge` |
| latency, 3 iterations | <= 600 cycles | 566 to the last `dec_` word | 569 | bench `+test=converge` |
| outline | <= 14,880 / 173,400 um2 | 14,874 um2 (95.31 x 156.06 um) | 173,323 um2 (432.86 x 400.41 um) | sign-off goals |
| partition utilization | 54% | 53.7% placed, 55.5% routed | | floorplan check, sign-off |
| plain channels between partitions | <= 12 um | | 11.83 um | top floorplan check |
| SLVT share | <= 32% | 4.4% | 6.9% of the top's own cells, 4.6% of all | `make check-slvt` |
| flops behind clock gates | >= 90% | 99.6% | 98.3% of the top's own, 99.5% of all | `make check-gating` |
| idle power / full load (standard cells) | <= 15% | 6.0% | 6.8% (5.43 of 80.41 mW) | `make check-power`, power report |
| two channels / full load | <= 40% | | 32.9% (26.43 of 80.41 mW) | `make check-power`, power report |
| no SRAM enable while idle, but AXI table writes | none | none at the 11 macros' pins and no edge through the root gate while idle, in every bench and gate-level run | none at the 88 macros' pins and no edge through the eight root gates | benches' idle watch, sign-off gatesim, `make check-idle-bad` |
| static IR drop at full load (3% at 1.25 x full load, split 0.6% partition, 1.8% top) | 0.6% / 1.8% | 0.29% (1.85 mV) | 1.27% VDD, 1.57% VSS | sign-off, runs 12 and top 16 |
| power at full load (SS) | | 26.95 mW; memories 16.96 mW, which is the specified 16.6 mW (R9) and 0.36 mW of switching on their read-data nets | 219.2 mW, each partition counted at 26.95 mW | sign-off, runs 12 and top 16 |
| cells (plan 26,000 per partition, 15,000 top) | <= 52,000 / 30,000 | 26,977 synthesized | 12,978 synthesized | sign-off size check |
| mutants caught (26 of 30, 14 of 20 control) | | 27 of 30 (17 of 20); the three survivors proved to change no output | 27 of 30 (17 of 20); the survivor at partition 7's root gate is now caught | sign-off, `make check-mutant-proofs`; the count can vary by one with machine load, since the command's own 20-second proof of a survivor may or may not finish |
| coverage, lines and branches | >= 90% | 100% and 99.6% | 99.2% and 98.3% | sign-off |
| scan shift through every chain, final netlist | pass | 4 chains pass | 16 chains pass | `make check-scan` |
| no unknown control output after each reset, final netlist | pass | pass | pass | `make check-reset-x` |
| MBIST on the final netlist, and a planted fault | pass, fault seen | 11 macros pass, fault seen | 88 macros pass from AXI and from the TAP, fault seen from both | `make check-mbist`, `runs/mbist_netlist.rst` |
| DRC of the top's GDS | no violation | no violation in the command's sample of windows | no violation in 5 draws of 361 windows each, which together cover 949 to 1,053 of the 1,804 windows | sign-off, `make drc-windows`, `runs/top_drc_coverage.rst` |

Figures that pass through a memory are estimates, because the kit gives the
memories a typical timing view only, which the constraints derate by 10%. Power
for each workload phase, with its parts, is in the power report
(`doc/power.rst`).

## Open

- The top's DRC judges the windows that the sign-off command drew. Five draws
  cover at least 949 of the 1,804 windows; at least 751 were not run through
  the deck.
- The idle watch judges only the cycles in which the bench, from the traffic it
  drives, takes a partition to be idle, and errs towards busy; a write enable of
  the mixture memory is accepted during any MIX write, at any moment of it.

## Building

The build needs the installed tools of the `chip` machine: the sign-off command
`signoff`, OpenROAD, KLayout, Verilator and Python 3 with NumPy, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` names
with their versions. Tool command lines live only in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`): model checks, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition flow through placement, equivalence of the placed netlist with the RTL, `signoff run --early` on both levels in every mode, the floorplan checks with their failing cases, and the idle watch's failing cases |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs the sign-off command on each, then the project's own checks and the mutant proofs, then writes the hand-off views and times them; it ends with each level's verdict line as the sign-off command printed it |
| `make check-mutant-proofs` | proofs that the partition's surviving mutants 0, 25 and 28 change no output (`formal/`), and with `-bad` that changed mutants fail |
| `make check-idle-bad` | the partition bench's idle watch on copies of the RTL with a check-store read enable and the root gate's test enable tied high; passes only when the bench fails |
| `make power-report` | the power report's figures tables from the workload power and the sign-off reports |
| `make drc-seeds-top`, `make drc-windows` | the top's drc check with other seeds, and the union of the windows that the runs covered |
| `make views`, `make check-views-sdc` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF in func and, for the top, in shift, netlist, SPEF, and an SDC of each mode that stands alone) in `build/views/`, and the timing of each level and mode with both SDC files |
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
| `constraints/` | SDC of each level in the modes `func`, `shift` and `capture`, and the partitions' exceptions for a flat read of the top |
| `flow/` | the layout stages of the partition and the top, and the make rules of the own checks |
| `scripts/`, `tests/signoff/` | the project's own checks: scan shift, four-state reset, MBIST netlist simulation, power ratios, SLVT share, gated flops, flat timing, floorplan, DRC window coverage |
| `formal/` | the proofs of the partition's surviving mutants |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `runs/` | the runs table, a record of each run that decided something, layout pictures and the sign-off record |
| `tools/` | tool-specific command lines, the synthesis scripts and hooks |
