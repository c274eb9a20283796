# pgstrap on the pre-drop start

## Runs

`make fullsize-pgstrap/floorplan FULL_RELEASE=2 FULL_SIZE=full FULL_SHARE=1`
and the same with `FULL_SHARE=0.6`, both with `FULL_START_READY=1`, at commit
9cf72c1, side by side on 5 and 4 cores beside two full-size flows (load about
20 on 15 cores). The start is the pre-drop start of
`runs/fullsize2_starts.md` (64 queues, second-release settings, floorplan
grid, 31,496 placed cells, every timing set met, drop 1.039% and 1.040% in
mode full). Each result was judged by `scripts/judge.sh` with
`signoff/packet_buffer2_result.toml` (signoff 1.6d with DRC and LVS, the
frozen check, and `pgcheck em`).

## Results

Round 1 met the timing bars at both shares, so neither run needed a
reselection or a search. The figures are given in the table below.

| Figure                                   | Start            | 1% share          | 0.6% share           |
|------------------------------------------|------------------|-------------------|----------------------|
| Drop VDD / VSS, mode full                | 1.039% / 1.040%  | 0.846% / 0.894%   | 0.643% / 0.625%      |
| Drop VDD / VSS, mode half                | 0.934% / 0.940%  | 0.764% / 0.813%   | 0.594% / 0.582%      |
| Engine drop VDD / VSS, mode full, mV     | 12.295 / 12.320  | 9.943 / 10.533    | 7.562 / 7.364        |
| Groups, wires and vias, metal            |                  | 7, 7 and 98, 25,160 um² | 46, 46 and 644, 165,110 um² |
| Setup WNS / TNS, every mode and corner   | 0 / 0            | 0 / 0             | 0 / 0                |
| Worst setup slack, slow, ns              | +0.0263          | +0.0238           | +0.0173              |
| Worst hold slack, fast, mode half, ns    | +0.0040          | +0.0036           | +0.0037              |
| Failing endpoints, all eight sets        | 0                | 0                 | 0                    |
| Current density violations               | 0                | 0                 | 0                    |
| DRC, LVS, frozen                         | 0, pass          | 0, pass, pass     | 0, pass, pass        |
| Guard timing against signoff's           |                  | 8 of 8 sets agree | 8 of 8 sets agree    |
| Tool time                                |                  | 229 s             | 291 s                |

The 1% run meets its share on both nets in both modes. The 0.6% run meets it
in mode half and misses it in mode full by 0.043 and 0.025 points. Its
report leaves both mode-full spots open for `timing_keepout` (the clock nets
`clk_port` on Metal3 and the core's clock tree on Metal5). The probe without
timing rules reaches 7.400 mV on VDD and 7.045 mV on VSS (0.617% and 0.587%)
and leaves both open for `stack_blocked` by Metal2 and Metal3 signal wiring,
so VDD cannot reach 0.6% in mode full with the tool's edit kinds even without
the clearances.

Every result keeps all eight timing sets met. The worst setup slack fell by
2.5 and 9 ps and stays positive, so WNS and TNS stay 0 as on the start, which
is what the bars hold.

`fullsize2_predrop_share1.png` and `fullsize2_predrop_share06.png` show the
added metal in black over the start's grid. The 1% run added seven TopMetal2
straps, the 0.6% run 46 straps across the logic between the SRAM rows.

## Not checked

The no-edit rerun of the pre-drop start was made only in the trial of the
release run (`runs/release2_trial.md`), on a start rebuilt byte for byte, and
reads a noise of 0 on every set. The density, extra-rule and equivalence
decks were not run on these results.
