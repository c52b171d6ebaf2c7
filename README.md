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

Both levels are signed off. Release 1.0 is commit 0bb2168, tagged `v1.0`.
`make signoff` in a clean clone of it rebuilt both layouts and gave SIGNOFF PASS
for the partition `ldpc_channel` (29 checks) and the top `sardoal_ldpc` (30
checks), and `signoff run --release` gave SIGNOFF PASS at both levels (runs 10
and top 14). The signoff/pending list is empty. The release notes
(`doc/release_notes.rst`) say what the release holds and what remains limited,
and the hand-off notes (`doc/handoff.rst`) are written for chip integration.

## Targets and results

Figures come from the runs named in the last column; the clean rebuild of
release 1.0 gave the same sign-off figures (`runs/release_1_0.rst`). The RTL was frozen at
commit 6d92cfe; later changes touched simulation-only assertions (db51a32). The
layouts are those of run 06 (partition) and run top 11 (top). Power and IR drop
are judged over the workload's full-load phase. Run records are in `runs/`, with
the runs table in `runs/README.rst`.

| target (requirements) | limit | partition `ldpc_channel` | top `sardoal_ldpc` | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks pass, also at the release bars | SIGNOFF PASS, 30 checks pass, also at the release bars | clean rebuild of 0bb2168, runs 10 and top 14 |
| core clock, setup at SS with 30 ps uncertainty and 5% OCV | slack >= 0 | +31.1 ps | +42.2 ps | sign-off |
| hold at SS and FF with 10 ps uncertainty | slack >= 0 | +8.0 ps | +8.0 ps (shift, FF) | sign-off |
| flat timing across the levels, both modes | slack >= 0 | | setup +42.2 ps (SS); hold +17.7 ps (SS), +8.9 ps (FF) | `make check-flat-timing` at 930e668 |
| port budgets (sense 400, host 550, AXI 900, retry 500 ps) | as SDC | sense 500 ps, others 550 ps outside (the plan's split): sdc check passes | sdc check passes | sign-off |
| iteration length | <= 176 cycles | 176 | 176 | bench `+test=converge` |
| latency, 3 iterations | <= 600 cycles | 566 to the last `dec_` word | 569 | bench `+test=converge` |
| outline | <= 14,880 / 173,400 um2 | 14,874 um2 (95.31 x 156.06 um) | 173,323 um2 (432.86 x 400.41 um) | sign-off goals |
| partition utilization | 54% | 53.7% placed, 55.5% routed | | floorplan check, sign-off |
| plain channels between partitions | <= 12 um | | 11.83 um | top floorplan check |
| SLVT share | <= 32% | 4.4% | 6.9% of the top's own cells, 4.6% of all | `make check-slvt` |
| flops behind clock gates | >= 90% | 99.6% | 98.3% of the top's own, 99.5% of all | `make check-gating` |
| idle power / full load (standard cells) | <= 15% | 6.0% | 6.8% (5.43 of 80.41 mW) | `make check-power`, power report |
| two channels / full load | <= 40% | | 32.9% (26.43 of 80.41 mW) | `make check-power`, power report |
| no SRAM enable while idle, but AXI table writes | none | RTL assertion holds in every bench and gate-level run | as partition | benches, gate-level runs |
| static IR drop at full load (3% at 1.25 x full load, split 0.6% partition, 1.8% top) | 0.6% / 1.8% | 0.29% (1.85 mV) | 1.27% VDD, 1.57% VSS | sign-off, runs 10 and top 12 |
| power at full load (SS) | | 26.95 mW; memories 16.96 mW, which is the specified 16.6 mW (R9) and 0.36 mW of switching on their read-data nets | 219.2 mW, each partition counted at 26.95 mW | sign-off, runs 10 and top 14 |
| cells (plan 26,000 per partition, 15,000 top) | <= 52,000 / 30,000 | 26,977 synthesized | 12,978 synthesized | sign-off size check |
| mutants caught (26 of 30, 14 of 20 control) | | 26 of 30 (16 of 20); three of the four survivors proved to change no output | 26 of 30 (17 of 20) | sign-off, `make check-mutant-proofs` |
| coverage, lines and branches | >= 90% | 100% and 99.5% | 99.2% and 98.3% | sign-off |
| scan shift through every chain, final netlist | pass | 4 chains pass | 16 chains pass | `make check-scan` |
| no unknown control output after each reset, final netlist | pass | pass | pass | `make check-reset-x` |
| MBIST on the final netlist, and a planted fault | pass, fault seen | 11 macros pass, fault seen | 88 macros pass from AXI and from the TAP, fault seen from both | `make check-mbist`, `runs/mbist_netlist.rst` |
| DRC of the top's GDS | no violation | no violation in the command's sample of 36 of 160 windows (run 10) | no violation in 3 draws of 361 windows each, which together cover 701 to 765 of the 1,804 windows | sign-off, `make drc-windows`, `runs/top_drc_coverage.rst` |

Figures that pass through a memory are estimates, because the kit gives the
memories a typical timing view only, which the constraints derate by 10%. Power
for each workload phase, with its parts, is in the power report
(`doc/power.rst`).

## Open

- The top's DRC judges the windows that the sign-off command drew. Three draws
  cover at least 701 of the 1,804 windows; at least 1,039 were not run through
  the deck.
- Mutant 15 of the partition's draw (a read enable of a check-store macro stuck
  at 1) survives without a proof. It could show only if MBIST ran during
  decoding, which the top refuses.

## Building

The build needs the installed tools of the `chip` machine: the sign-off command
`signoff`, OpenROAD, KLayout, Verilator and Python 3 with NumPy, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` names
with their versions. Tool command lines live only in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`): model checks, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition flow through placement, equivalence of the placed netlist with the RTL, `signoff run --early` on both levels, and the floorplan checks with their failing cases |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs the sign-off command on each, then the project's own checks and the mutant proofs, then writes the hand-off views; it ends with each level's verdict line as the sign-off command printed it |
| `make check-mutant-proofs` | proofs that the partition's surviving mutants 0, 25 and 28 change no output (`formal/`), and with `-bad` that changed mutants fail |
| `make power-report` | the power report's figures tables from the workload power and the sign-off reports |
| `make drc-seeds-top`, `make drc-windows` | the top's drc check with other seeds, and the union of the windows that the runs covered |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/views/` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the partition's stages, each saving a database in `build/channel/` |
| `make place-top`, `route-top` and the other targets of `flow/top/top.mk` | the top's stages in `build/top/` |

`build/` is a scratch folder. A stage is redone when the content of its inputs
changes.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification (the plan, with floorplan and clocking), the interface specification, the design review table, the hand-off notes, the integration notes, the verification plan, the power report and the release notes |
| `model/` | the bit-exact reference model, the encoder, the media channel and the generator of `tests/cases/` |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds behavioural models of the three SRAM macros |
| `tb/` | the self-checking benches of both levels |
| `constraints/` | SDC of each level in the modes `func` and `shift`, and the partitions' exceptions for a flat read of the top |
| `flow/` | the layout stages of the partition and the top, and the make rules of the own checks |
| `scripts/`, `tests/signoff/` | the project's own checks: scan shift, four-state reset, MBIST netlist simulation, power ratios, SLVT share, gated flops, flat timing, floorplan, DRC window coverage |
| `formal/` | the proofs of the partition's surviving mutants |
| `signoff/` | the sign-off configurations and the specification's locked limits |
| `runs/` | the runs table, a record of each run that decided something, layout pictures and the sign-off record |
| `tools/` | tool-specific command lines, the synthesis scripts and hooks |
