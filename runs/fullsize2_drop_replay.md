# Replay on the 72-queue drop, beside a fresh run

## Runs

Three runs at the 1% share on the floorplan start of the first netlist drop
(72 queues, built at 5c42a2f, `runs/fullsize2_starts.md`), at commit 2ed25d5,
side by side on 4 cores each (load 15 to 40 on 15 cores):

1. a fresh run, `make fullsize-pgstrap/floorplan FULL_RELEASE=2 FULL_SIZE=drop
   FULL_SHARE=1 FULL_START_READY=1`;
2. the pre-drop start's 1% list (7 groups, `runs/fullsize2_predrop_tool.md`)
   replayed, the same with `FULL_REPLAY=` that list and
   `FULL_SUFFIX=-replay-predrop`;
3. the first release's floorplan list (18 groups, the 1% run of the first
   release's floorplan start made by the first release's tool at bc2bb17,
   byte for byte the release run's list), with `FULL_SUFFIX=-replay-r1`.

Each result was judged by `scripts/judge.sh` (signoff 1.6d with DRC, LVS and
the frozen check, and `pgcheck em`). This drop was later found to place
36,950 cells, over the tool's 35,000, and was superseded by a drop of 68
queues. It is still a full-size routed block with a new netlist in the same
floorplan, and these runs are the replay's only full-size judging so far.

## Round 1: replayed, dropped and new groups

Round 1's engine replays the list with the full legality of the
specification's section 2.5 on the drop's export and selects on top of it.
Its groups are given in the table below, from `round1/report`.

| Run                    | Replayed, kept | Replayed, dropped (reason)                          | New | Engine VDD / VSS, mV |
|------------------------|----------------|-----------------------------------------------------|-----|----------------------|
| Fresh                  |                |                                                     | 16  | 9.192 / 10.949       |
| Pre-drop list          | 7 of 7         |                                                     | 0   | 10.869 / 11.520      |
| First release's list   | 13 of 18       | 3 `timing_keepout`, 2 `spacing`                     | 15  | 9.513 / 10.016       |

```
DROPPED g13 timing_keepout clknet_leaf_0_clk_core@Metal4
DROPPED g22 spacing in_data[26]@Metal2
DROPPED g25 spacing net808@Metal4
DROPPED g27 timing_keepout clk_port@Metal3
```

Two of the first release's groups lay beside nets that are clock nets of the
drop's new tree (`clknet_leaf_0_clk_core`) or of its port clock, which is the
case of the design review's row R2-4, and were dropped whole. Two others met
signal wires of the new routing. The pre-drop list, made on the same
floorplan and settings, kept every group, and its engine drop met the aim, so
the run added nothing.

## Results

The drop's start misses setup in both modes (56 endpoints, WNS −0.126 ns),
and every round with metal moved the TNS of those endpoints. Each run ended
with the prefix search's best clean layout. The figures are given in the
table below.

| Figure                                | Start            | Fresh            | Pre-drop list    | First release's list |
|---------------------------------------|------------------|------------------|------------------|----------------------|
| Groups in the result                  |                  | 3                | 4                | 24                   |
| Drop VDD / VSS, mode full             | 1.130% / 1.127%  | 1.119% / 1.101%  | 1.107% / 1.127%  | 1.063% / 1.052%      |
| Drop VDD / VSS, mode half             | 1.019% / 1.011%  | 1.009% / 0.988%  | 0.997% / 1.011%  | 0.957% / 0.945%      |
| Current density violations            | 8 (VSS Metal1 rail beside the east feed, 1.053 of the limit) | 8 (1.033) | 8 | 0 |
| Setup WNS / TNS, failing endpoints    | −0.126 / −2.199 ns, 56 | the start's | the start's   | the start's          |
| Hold, fast, mode half                 | +0.0207 ns       | +0.0207 ns       | +0.0207 ns       | +0.0207 ns           |
| DRC, LVS, frozen                      | 0, pass          | 0, pass, pass    | 0, pass, pass    | 0, pass, pass        |
| Guard timing against signoff's        |                  | 8 of 8 agree     | 8 of 8 agree     | 8 of 8 agree         |
| Prefix search                         |                  | 3 of 49          | 4 of 50          | 24 of 46             |
| Tool time                             |                  | 1,363 s          | 1,396 s          | 1,157 s              |

No run meets the share, and no replayed result fails a bar that the fresh run
meets, so there is no replay fault by the architecture's section 11.3. The
replay of the first release's list ended furthest, and it alone cleared the
start's eight current-density violations. The three runs ended 0.04 to 0.06
points apart, which the review's row R2-4 warned can come from the selection
path alone. The timing bars hold exactly on every result.

`fullsize2_drop72_replay_r1.png` shows the result of the first release's
list replayed, its 24 groups in black over the drop's grid.

## Not checked

The replays have not been made on the 68-queue drop, which supersedes this
one. Whether each replayed group that was kept would also pass a fresh
selection's legality on this export was not tested apart from the engine's
own check, which is the same code. The start's clock-pin slew at the typical
corner (185.8 ps against 150 ps, one pin) is the start's own miss.
