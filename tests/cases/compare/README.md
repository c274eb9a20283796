# Slack comparison tables

These are signoff `sta.tsv` tables in the packet parser's format, cut down to
a few rows. `tests/scripts/test_compare.sh` copies them into judged folders
(`MODE/timing/MODE/CORNER/sta.tsv`) at the slow and fast corners and runs
`scripts/baseline/compare.tcl` on pairs of these folders.

The tables are listed below with what each holds against `start.tsv`.

| Table              | Contents                                                                 |
|--------------------|--------------------------------------------------------------------------|
| `start.tsv`        | setup fails at l3_chunks[96] (-0.0412 ns), every other row passes        |
| `new_failure.tsv`  | setup also fails at class_result[11] (-0.0213 ns), and hold at pending_data[14] (-0.0031 ns), which has no row in the start |
| `kept_failure.tsv` | l3_chunks[96] fails by more (-0.0655 ns), nothing else fails             |
| `truncated.tsv`    | the setup row of class_result[9] ends after its slack                    |
| `nan_slack.tsv`    | the setup row of class_result[9] has a slack of `nan`                    |
| `no_slack.tsv`     | the rows around the slack rows, with no slack row                        |
