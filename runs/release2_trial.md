# Second release: a trial of the release run

## Run

`make release` was tried in a fresh clone of commit c1212e5 whose `build/`
was a link to an empty folder, on this machine's 15 cores with the defaults
(`RELEASE_JOBS=8`, `FULL_CORES=4`) at `nice 5`, beside the decks runs of the
68-queue drop (load 20 to 30). It was meant to find faults of the stages
before a full release run, and it was stopped at the end of the session, so
it is no release run and names no release.

The first attempt ran with an empty HOME. The engine could not be built,
because the rustup shims found no toolchain, so both parser tool runs stopped
at once, and `pgcheck` was not built either. The parser starts were then
judged without current density (`em func: no report`) and their stages
passed, because `judge.sh` exited with 0 and the start target ignored its
status. Since 4e00e35 `judge.sh` exits with 1 when a report is missing, and
the full-size targets stop on it. The attempt was stopped after 36 minutes
and the clone's parser results were removed.

The second attempt ran with the user's own HOME from 23:48 and kept the
stages that the first had finished by their stamps (synthesis to clock tree
of the packet buffer's starts, and the parser's flows). The stages that ended
before the stop are given in the table below, from `times.txt`.

| Stage                              | Exit | Time, s | Note                                                     |
|------------------------------------|------|---------|----------------------------------------------------------|
| Parser floorplan start             | 0    | 387     | judging only, the flow kept                              |
| Parser platform start              | 0    | 387     | judging only, the flow kept                              |
| No-edit rerun, parser floorplan    | 0    | 375     |                                                          |
| pgstrap 0.6%, parser floorplan     | 0    | 624     | tool and judging                                         |
| No-edit rerun, parser platform     | 0    | 258     |                                                          |
| Picture, parser floorplan 0.6%     | 0    | 4       |                                                          |
| pgstrap 0.6%, parser platform      | 0    | 476     |                                                          |
| Decks of the parser floorplan start | 0   | 1,256   |                                                          |
| Baseline 0.6%, parser floorplan    | 0    | 1,710   | flow and judging                                         |
| Decks of the parser's result       | 0    | 1,081   |                                                          |
| Decks of the parser's baseline     | 0    | 847     |                                                          |
| Rule comparison, parser            | 0    | 0       |                                                          |

## Results

The parser's starts came out byte for byte as the frozen ones (equal MD5 of
`6_final.def`, 520a1b31… and 11969d36…), with the check after the repair
rounds, which found every set met. The floorplan run's change list equals
the earlier run's, and every judged figure of the tool's results and the
floorplan baseline equals those of `runs/parser_tool.md` and
`runs/parser_baseline.md` (0.558% / 0.580%, 0.574% / 0.581% and 0.592% /
0.584%). The no-edit reruns and the decks are new, and
`runs/parser_tool.md` gives them.

Three of the packet buffer's starts ended before the stop, and each came out
byte for byte as the start that the records use (equal MD5 of
`6_final.def`): the pre-drop start (b7acc5f5…, 4,597 s, the check after the
rounds found every set met), the 68-queue drop's platform start (b0226c51…,
with its setup round of mode half stopped by `RSZ-0074` and run again
without buffer removal, as in its first build) and the first release's
floorplan start (ae334560…, 3,748 s). The tool's 1% run on the first
release's start (1,384 s with its judging) wrote the 18-group list of
bc2bb17 byte for byte, and the pre-drop start's no-edit rerun reads every
WNS, TNS and failing-endpoint count of the start, so its noise is 0. The
drop's floorplan start was in its extra repair rounds at the stop, so the
replays, the drop's baselines and the packet buffer's decks did not run.

## Not checked

The replay, drop baseline, decks and comparison stages of the packet buffer,
the pictures of its results and the summary script at the run's end were not
exercised.
