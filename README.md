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

The design is **not signed off**. The partition gives SIGNOFF OPEN with one open
check (mutants). The top gives SIGNOFF OPEN with 28 checks passing and only the
levels check open, which waits for the partition's own run to pass. The open
items are listed below and in `signoff/pending`. Every project check of
`make signoff` passes on the final layouts. `make signoff` in a clean clone of
commit 73b5dbf rebuilt both layouts byte for byte and gave the same verdicts,
with every own check passing (`runs/rebuild_clean_checkout.rst`).

## Targets and results

Figures come from the runs named in the last column, on the RTL frozen at
commit 6d92cfe, with the later change in simulation-only assertions of commit
db51a32. The partition's layout was built from RTL ab21715, which differs from
both only in assertions. The top's figures come from commit f12b7cd. Run
records are in `runs/`, with the runs table in `runs/README.rst`.

| target (requirements) | limit | partition `ldpc_channel` | top `sardoal_ldpc` | source |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass, mutants open | SIGNOFF OPEN: 28 checks pass, levels open (the partition's run is open) | partition: run 08; top: run top 11 |
| core clock, setup at SS with 30 ps uncertainty and 5% OCV | slack >= 0 | +31.1 ps | +42.2 ps | sign-off |
| hold at SS and FF with 10 ps uncertainty | slack >= 0 | +8.0 ps | +8.0 ps (shift, FF) | sign-off |
| flat timing across the levels, both modes | slack >= 0 | | setup +42.2 ps (SS); hold +17.4 ps (SS), +8.9 ps (FF) | `make check-flat-timing` |
| port budgets (sense 400, host 550, AXI 900, retry 500 ps) | as SDC | sense 500 ps, others 550 ps outside (the plan's split): sdc check passes | sdc check passes | sign-off |
| iteration length | <= 176 cycles | 176 | 176 | bench `+test=converge` |
| latency, 3 iterations | <= 600 cycles | 566 to the last `dec_` word | 569 | bench `+test=converge` |
| partition utilization | 54% | 53.7% placed, 55.5% routed | | floorplan check, sign-off |
| plain channels between partitions | <= 12 um | | 11.83 um | top floorplan check |
| SLVT share | <= 32% | 4.4% | 6.9% of the top's own cells, 4.6% of all | `make check-slvt` |
| flops behind clock gates | >= 90% | 99.6% | 98.3% of the top's own, 99.5% of all | `make check-gating` |
| idle power / full load (standard cells) | <= 15% | 6.0% | 6.8% (5.44 of 80.41 mW) | `make check-power` |
| two channels / full load | <= 40% | | 32.9% (26.43 of 80.41 mW) | `make check-power` |
| no SRAM enable while idle, but AXI table writes | none | RTL assertion holds in every bench and gate-level run | as partition | benches, gate-level runs |
| static IR drop (3% at 1.25 x full load, split 0.8% partition, 1.6% top) | 0.8% / 1.6% | 0.29% (1.8 mV) | 1.17% VDD, 1.44% VSS | sign-off |
| power at full load (SS) | | 24.7 mW; memories 16.87 mW, which is the specified 16.6 mW (R9) and 0.27 mW of switching on their read-data nets | 200.6 mW, of which 197.7 mW in the partitions | sign-off |
| cells (plan 26,000 per partition, 15,000 top) | <= 52,000 / 30,000 | 26,988 synthesized | 12,974 synthesized | synthesis |
| mutants caught (26 of 30, 14 of 20 control) | | 25 of 30 (16 of 20): open | 26 of 30 (17 of 20) | sign-off |
| coverage, lines and branches | >= 90% | 100% and 99.5% | 99.2% and 98.3% | sign-off |
| scan shift through every chain, final netlist | pass | 4 chains pass | 16 chains pass | `make check-scan` |
| no unknown control output after each reset, final netlist | pass | pass | pass | `make check-reset-x` |
| MBIST on the final netlist, and a planted fault | pass, fault seen | 11 macros pass, fault seen | 88 macros pass, fault seen | `make check-mbist` |

Figures that pass through a memory are estimates, because the kit gives the
memories a typical timing view only. The project's own checks ran at commits
183d19e and f12b7cd on the final layouts (the partition's of run 06, the top's of
run top 10), and each was seen to fail on its bad input in the same runs.

## Open

- Mutants of the partition: the benches catch 25 of the 30 drawn mutants, and 26
  are needed. The five survivors cannot be seen at the partition's ports
  (`signoff/pending` gives each), so the check stays open and the design is not
  changed for it. The top's levels check is open for the same reason.
- The top's DRC check runs the deck on a drawn sample of 361 of its 1,804 windows,
  as the sign-off command does at this size. The other windows were not run.

## Building

The build needs the installed tools of the `chip` machine: the sign-off command
`signoff`, OpenROAD, KLayout, Verilator and Python 3 with NumPy, and the
synthesis, layout, simulation and equivalence tools that `tools/README.rst` names
with their versions. Tool command lines live only in `tools/`.

| command | what it does |
|---|---|
| `make ci` | the test command (CI runs it through `.ci/run`): model checks, `signoff run --only lock,design,bench,coverage,mutants` on both levels, the partition flow through placement, equivalence of the placed netlist with the RTL, `signoff run --early` on both levels, and the floorplan checks with their failing cases |
| `make signoff` | rebuilds every level from a clean checkout to GDS and runs the sign-off command on each, then the project's own checks, then writes the hand-off views |
| `make views` | the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/views/` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `gds` | the partition's stages, each saving a database in `build/channel/` |
| `make place-top`, `route-top` and the other targets of `flow/top/top.mk` | the top's stages in `build/top/` |

`build/` is a scratch folder. A stage is redone when the content of its inputs
changes.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the specification (the plan, with floorplan and clocking), the interface specification, the design review table, integration notes and the verification plan |
| `model/` | the bit-exact reference model, the encoder, the media channel and the generator of `tests/cases/` |
| `rtl/` | the RTL, one module per file; `rtl/macros/` holds behavioural models of the three SRAM macros |
| `tb/` | the self-checking benches of both levels |
| `constraints/` | SDC of each level in the modes `func` and `shift`, and the partitions' exceptions for a flat read of the top |
| `flow/` | the layout stages of the partition and the top, and the make rules of the own checks |
| `scripts/`, `tests/signoff/` | the project's own checks: scan shift, four-state reset, MBIST netlist simulation, power ratios, SLVT share, gated flops, flat timing, floorplan |
| `signoff/` | the sign-off configurations, the specification's locked limits and the pending list |
| `runs/` | the runs table, a record of each run that decided something, layout pictures and the sign-off record |
| `tools/` | tool-specific command lines, the synthesis scripts and hooks |
