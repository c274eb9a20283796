# Full packet buffer: density, extra DRC rules and equivalence

## 1 Runs

The full packet buffer's layouts were judged by signoff 1.6d with the kit's
density deck and its extra rules, and by signoff's `equiv` check, which proves
the netlist of the routed database equal to the start's synthesized netlist
(`1_2_yosys.v`). The configuration `signoff/packet_buffer_decks.toml` includes
the judged configuration of the layout and sets `[decks] density = true` and
`extra_rules = true`. The runs were made with `mk/decks.mk`,
`signoff/packet_buffer_decks.toml` and `scripts/decks_rules.tcl` as committed
with this record, over commit 0976b78 for the floorplan start, the tool's
result and the old baseline, and over ace12d1 for the others. The two commits
differ in no signoff configuration. Each run had `DECKS_CORES=2`, and no more
than two ran at once.

| Layout                       | Command                                                                          | Folder under build/fullsize               |
|------------------------------|----------------------------------------------------------------------------------|-------------------------------------------|
| Floorplan start              | `make fullsize-decks/floorplan`                                                  | `floorplan/decks_extra`                   |
| Tool result, 1% share        | `make fullsize-decks-result/floorplan FULL_SHARE=1`                              | `floorplan-share1/result_decks_extra`     |
| Old baseline, 1% share       | `make fullsize-decks-baseline/floorplan FULL_SHARE=1`                            | `floorplan-share1/baseline_decks_extra`   |
| New baseline (variant 2)     | `make fullsize-decks-baseline/floorplan FULL_SHARE=1 DECKS_VARIANT=baseline2`    | `floorplan-share1/baseline2_decks_extra`  |
| Platform start               | `make fullsize-decks/platform`                                                   | `platform/decks_extra`                    |

The tool's result is the third try of commit 35dd11c, and the old baseline is
the one judged beside it, both from the run record "Full packet buffer,
floorplan start, at a 1% drop share". The new baseline is the flow variant
`baseline2` as its database and GDS stood during the run, and the commit that
made it is not recorded here. The platform start had no tool run and is given
for reference. Each folder holds signoff's `drc` and `equiv` reports and a
summary in `rules.txt`. The results were compared rule by rule with the
start's by `make fullsize-decks-compare/floorplan FULL_SHARE=1`, which fails
when any rule has more markers than at the start.

## 2 What signoff runs

Outside a release, signoff's `drc` runs the kit's main deck and its extra
deck (`sg13g2_maximal.drc`) unless `extra_rules = false`, and true is the
default. The runs of `scripts/judge.sh` in the earlier records therefore held
the extra rules already, in six parts (862 rules in all, of which 272 come
from the extra deck). At a release a block of over 10,000 cells leaves them
out, and `extra_rules = true` does not bring them back (read from
`signoff help decks` and from signoff's source, not run). No run of
the project uses `--release`. The extra deck holds the minimum-area rules
(M2.d, M3.d, M4.d), so a release run would not see the old baseline's 34,345
markers of those rules.

Density is measured only with `density = true`. Signoff then runs the kit's
density deck (37 rules) on the GDS as streamed, and draws the die outline as
the boundary because the GDS has none on layer 189/0. The stock flow runs with
`USE_FILL` off, so no layout here has fill, and every layout breaks the
minimum-density rules. The deck ran to its end on every layout, and nothing
had to be called outside signoff.

## 3 Results

The markers of each broken rule are given in the table below. A rule that is
not listed has no marker on any layout. The first twelve rows are minimum
densities, global (`.j`, `.c`, `AFil.g`) or in windows of 800 by 800 um
(`Fil.h`).

| Rule    | Floorplan start | Tool result | Old baseline | New baseline | Platform start |
|---------|-----------------|-------------|--------------|--------------|----------------|
| AFil.g  | 1               | 1           | 1            | 1            | 1              |
| M1.j    | 1               | 1           | 1            | 1            | 1              |
| M2.j    | 1               | 1           | 1            | 1            | 1              |
| M3.j    | 1               | 1           | 1            | 1            | 1              |
| M4.j    | 1               | 1           | 1            | 1            | 1              |
| M5.j    | 1               | 1           | 1            | 1            | 1              |
| TM1.c   | 1               | 1           | 1            | 1            | 1              |
| TM2.c   | 1               | 1           | 1            | 1            | 1              |
| M2Fil.h | 6               | 6           | 6            | 6            | 6              |
| M3Fil.h | 6               | 6           | 4            | 6            | 6              |
| M4Fil.h | 6               | 6           | 6            | 6            | 6              |
| M5Fil.h | 6               | 6           | 6            | 6            | 6              |
| M2.a    | 0               | 0           | 2 (new)      | 0            | 0              |
| M2.b    | 0               | 0           | 2 (new)      | 0            | 0              |
| M2.d    | 0               | 0           | 27,006 (new) | 0            | 0              |
| M3.d    | 0               | 0           | 5,502 (new)  | 0            | 0              |
| M4.d    | 0               | 0           | 1,837 (new)  | 0            | 0              |

The tool's result has no new violation beside the start. Its density markers
are the start's, window by window, and only their figures moved (compared on
the marker files). The old baseline fails the bar with 34,349 new markers,
those of the earlier record, and meets two M3Fil.h windows that the start
misses. The new baseline has no new violation, and its density markers lie at
the start's places.

```
tool result   PASS  equiv  6 of 6 items passed, 22 s
tool result   deck       ran 862 KLayout rules, density; markers in .../result_decks_extra/drc/drc
tool result   gds/wires  0 shapes of the database are missing from the GDS
tool result   fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'
old baseline  Number of DRC errors for maximum rule set: 34345
rule                          start  baseline2_decks_extra  baseline_decks_extra    result_decks_extra
M2.d                              0                     0             27006 new                     0
```

The global density of each layer, from the deck's density report, is given in
the table below in percent of the die (1,433,619 um2). The limits are the
kit's.

| Layer     | Limits, % | Floorplan start | Tool result | Old baseline | New baseline | Platform start |
|-----------|-----------|-----------------|-------------|--------------|--------------|----------------|
| Activ     | 35 to 55  | 31.02           | 31.02       | 31.08        | 31.08        | 31.05          |
| GatPoly   | 15 min    | 15.29           | 15.29       | 15.22        | 15.21        | 15.27          |
| Metal1    | 35 to 60  | 31.31           | 31.31       | 31.48        | 31.48        | 31.35          |
| Metal2    | 35 to 60  | 19.08           | 19.08       | 19.40        | 19.16        | 19.03          |
| Metal3    | 35 to 60  | 22.88           | 22.88       | 23.66        | 23.02        | 22.87          |
| Metal4    | 35 to 60  | 19.61           | 19.61       | 19.40        | 19.69        | 19.68          |
| Metal5    | 35 to 60  | 11.80           | 13.73       | 12.42        | 11.87        | 11.91          |
| TopMetal1 | 25 to 70  | 4.53            | 4.73        | 5.75         | 5.73         | 6.85           |
| TopMetal2 | 25 to 70  | 5.59            | 13.66       | 5.59         | 6.78         | 7.77           |

The tool's metal raises TopMetal2 by 8.07 points and Metal5 by 1.93 points.
An 800 um window covers 45% of the die, so no window of the result can exceed
2.24 times a global figure, which keeps every metal's window under the 75%
maximum of the `Fil.k` rules. The deck found no maximum-density marker on any
layout. The result's Metal5 windows read 12.7 to 16.1%, against 10.9 to 14.3%
at the start.

## 4 Equivalence

Signoff's `equiv` compares the final netlist of each database with the start's
synthesized netlist: ports, outputs, the next state, clock, edge, reset and set
of every register, and every macro input. Its verdicts are given in the table
below.

| Layout          | Verdict | Compare points proved                                        | Time, s |
|-----------------|---------|--------------------------------------------------------------|---------|
| Floorplan start | pass    | 77 outputs, 5,153 registers, 1,040 macro inputs              | 19      |
| Tool result     | pass    | 77 outputs, 5,153 registers, 1,040 macro inputs              | 22      |
| Old baseline    | pass    | 77 outputs, 5,153 registers, 1,040 macro inputs              | 23      |
| New baseline    | pass    | 77 outputs, 5,153 registers, 1,040 macro inputs              | 25      |
| Platform start  | pass    | 77 outputs, 5,153 registers, 1,040 macro inputs              | 23      |

The tool changes no cell or net (signoff's `frozen` check in the earlier
record), so its proof is the start's. The baseline's repair round resizes and
buffers 3,232 cells on 6,205 nets, and for it the proof shows that this repair
kept the function of the synthesized netlist. It says nothing about the
baseline's straps, which are supply metal and are judged by DRC and LVS.

The check was run once on a bad input. In a copy of the tool's result, one
`sg13g2_and2_1` (instance `_22003_`) was swapped for `sg13g2_or2_1` by
openroad's `swapMaster`, and `equiv` failed.

```
FAIL  equiv        4 of 6 items passed, 64 s
        fail registers: 249 of 5153 registers' next states differ from the synthesised netlist: u_allocator.link_request, ...
        fail macros: 33 of 1040 macro inputs differ from the synthesised netlist: g_sram.u_link_1/A_ADDR[0], ...
```

The copy and its script are in
`build/fullsize/floorplan-share1/result_decks_extra_equiv_fault`. The
comparison script was also seen to fail. It exits 1 on the old baseline (the
table of section 3) and on a folder judged without density, where it reports
"density was not checked".

## 5 Run times

The wall-clock times of each run are given in the table below. Other runs
shared the machine, at a load of up to 47 on its 15 cores.

| Layout          | equiv, s | drc, s | Extra deck, s | Density deck, s | Main deck (wells, front, back), s | Make target |
|-----------------|----------|--------|---------------|-----------------|-----------------------------------|-------------|
| Floorplan start | 19       | 3,960  | 3,760         | 728             | 121, 296, 302                     | 1 h 06 min  |
| Tool result     | 22       | 3,990  | 3,817         | 616             | 124, 281, 320                     | 1 h 07 min  |
| Old baseline    | 23       | 4,161  | 3,865         | 664             | 111, 258, 299                     | 1 h 10 min  |
| New baseline    | 25       | 4,215  | 4,000         | 669             | 121, 237, 308                     | 1 h 11 min  |
| Platform start  | 23       | 3,975  | 3,715         | 709             | 135, 283, 301                     | 1 h 07 min  |

With two cores the extra deck runs whole on one core and sets the run's time.
From three cores up signoff cuts it into six parts, as in the earlier judged
runs, where the longest part took 1,300 s.

## 6 Not run

- No layout has metal fill, so the twelve minimum-density rules fail on every
  start and result, and the bar is held rule by rule against the start. The
  block's density is not signed off until fill is added.
- The SRAMs are the kit's black boxes in the main and extra decks. The density
  deck reads their metal.
- Signoff's `--release` was not run. Magic's rules (`decks.magic`) and the
  kit's antenna deck were not run. Antennas are judged by signoff's `antenna`
  check in `scripts/judge.sh`.
- Results are compared by marker count per rule. Marker places were compared
  for the density rules only, by a script outside the project.
- Pairs of density windows that differ only by the 103.42 um shift of the
  deck's second row read the same figure to three decimals. This is the
  deck's windowing and was not looked into further.
- The new baseline's variants 3 and 4 had no `6_final.gds` when these runs
  ended, so they were not judged.
