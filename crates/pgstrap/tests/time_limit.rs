// =============================================================================
// time_limit.rs — fix runs under a selection time limit
// =============================================================================

mod common;
use common::*;

use std::collections::BTreeSet;
use std::ffi::OsString;

// A limit of one microsecond is spent before the selection starts.
const TINY: &str = "1e-6";
const GENEROUS: &str = "3600";

// One iteration searches the 32 worst open hot spots and takes at most one
// group for each.
const BATCH: usize = 32;

struct Block {
    def: &'static str,
    sidecar: &'static str,
    rules: Option<&'static str>,
}

impl Block {
    fn fix(&self, name: &str) -> Run {
        let mut run = Run::fix(&scratch(name), self.def, &[self.sidecar]);
        if let Some(rules) = self.rules {
            run = run.rules(rules);
        }
        run
    }
}

const STRAP_ONLY: Block = Block { def: "strap_only/block.def", sidecar: "strap_only/block.sidecar", rules: None };
const FORTY_RAILS: Block = Block {
    def: "spot_batches/forty.def",
    sidecar: "spot_batches/forty.sidecar",
    rules: Some("spot_batches/tm1.rules"),
};
const WIDE_SEARCH: Block =
    Block { def: "dead_tiles/wide.def", sidecar: "dead_tiles/wide.sidecar", rules: Some("dead_tiles/wide.rules") };

fn limited(mut run: Run, seconds: &str) -> Run {
    let mut args = run.args();
    args.push("--time-limit".into());
    args.push(seconds.into());
    run.raw = Some(args);
    run
}

fn kept_ids(report: &Report) -> BTreeSet<String> {
    report.groups().into_iter().filter(|g| g.state == "kept").map(|g| g.id).collect()
}

fn list_ids(changes: &Changes) -> BTreeSet<String> {
    changes.groups.iter().map(|g| g.id.clone()).collect()
}

fn failing_at_start(report: &Report) -> Vec<Spot> {
    report.spots().into_iter().filter(|s| s.before > s.limit).collect()
}

/// Every record but the run times, which differ from run to run.
fn figures(report: &Report) -> Vec<String> {
    report.records.iter().filter(|r| r.key() != "TIME").map(Record::text).collect()
}

fn assert_list_matches_report(report: &Report, changes: &Changes) {
    assert_eq!(
        list_ids(changes),
        kept_ids(report),
        "the change list and the report's kept groups differ\nreport:\n{}\nchange list:\n{}",
        report.text,
        changes.text
    );
}

// -----------------------------------------------------------------------------
// A limit shorter than any selection
// -----------------------------------------------------------------------------

fn assert_stopped_by_limit(report: &Report, changes: &Changes) {
    assert_list_matches_report(report, changes);
    for spot in failing_at_start(report).into_iter().filter(|s| s.state == "open") {
        assert_eq!(
            spot.reason, "iteration_limit",
            "hot spot {} was left open by the time limit but carries '{}'\n{}",
            spot.id, spot.reason, report.text
        );
    }
}

// Forty rails fail and one iteration serves 32 of them. The bounds below
// hold even for an engine that looks at the clock only after an iteration.
#[test]
fn tiny_limit_leaves_the_forty_rails_open_for_iteration_limit() {
    let control = FORTY_RAILS.fix("time_limit_forty_control");
    let control_report = control.complete();
    let control_changes = control.result_changes();
    assert_eq!(failing_at_start(&control_report).len(), 40, "forty rails should fail:\n{}", control_report.text);
    assert!(open_spots(&control_report).is_empty(), "without a limit every rail is fixed:\n{}", control_report.text);
    assert_eq!(control_changes.groups.len(), 40, "one group per rail:\n{}", control_report.text);

    let run = limited(FORTY_RAILS.fix("time_limit_forty_tiny"), TINY);
    let report = run.complete();
    let changes = run.result_changes();
    assert_stopped_by_limit(&report, &changes);

    let open = open_spots(&report);
    assert!(
        open.len() >= 40 - BATCH,
        "a run stopped within its first iteration leaves at least {} rails open, not {}:\n{}",
        40 - BATCH,
        open.len(),
        report.text
    );
    assert!(
        changes.groups.len() <= BATCH,
        "a run stopped within its first iteration keeps at most {BATCH} groups, not {}:\n{}",
        changes.groups.len(),
        report.text
    );
}

// The limit is spent before the first iteration, so no group is taken and
// both nets stay at their start.
#[test]
fn tiny_limit_on_strap_only_selects_nothing() {
    let control = STRAP_ONLY.fix("time_limit_strap_control");
    let control_report = control.complete();
    assert_eq!(failing_at_start(&control_report).len(), 2, "VDD and VSS should fail:\n{}", control_report.text);
    assert!(open_spots(&control_report).is_empty(), "without a limit both nets are fixed:\n{}", control_report.text);

    let run = limited(STRAP_ONLY.fix("time_limit_strap_tiny"), TINY);
    let report = run.complete();
    let changes = run.result_changes();
    assert_stopped_by_limit(&report, &changes);
    assert!(changes.groups.is_empty(), "a spent limit selects nothing:\n{}", changes.text);
    assert_eq!(open_spots(&report).len(), 2, "both nets stay open:\n{}", report.text);
    for net in ["VDD", "VSS"] {
        let drop = report.net(net, "full", "mV");
        assert_eq!(drop.worst_after, drop.worst_before, "{net} moved with no metal added:\n{}", report.text);
    }
}

// -----------------------------------------------------------------------------
// Replays under a tiny limit
// -----------------------------------------------------------------------------

fn assert_every_group_kept(report: &Report, result: &Changes, replayed: &Changes) {
    assert!(report.dropped().is_empty(), "the time limit dropped replayed groups:\n{}", report.text);
    for group in &replayed.groups {
        assert_kept_unchanged(report, result, group);
    }
}

#[test]
fn withdraw_only_replay_under_tiny_limit_keeps_every_group() {
    let list = case("replay/two_straps.changes");
    let replayed = Changes::load(&list);

    let control = STRAP_ONLY.fix("time_limit_replay_control").replay(&list).withdraw_only();
    control.complete();

    let run = limited(STRAP_ONLY.fix("time_limit_replay_tiny").replay(&list).withdraw_only(), TINY);
    let report = run.complete();
    let result = run.result_changes();
    assert_every_group_kept(&report, &result, &replayed);
    assert_eq!(result.groups.len(), replayed.groups.len(), "a withdraw-only round adds nothing:\n{}", result.text);
    assert_eq!(result.text, control.result_changes().text, "the limit changed a withdraw-only round's list");
}

// The forty groups of a full run, checked and kept one by one on replay.
#[test]
fn forty_group_replay_under_tiny_limit_keeps_every_group() {
    let first = FORTY_RAILS.fix("time_limit_forty_first");
    first.complete();
    let list = first.changes.clone().unwrap();
    let replayed = first.result_changes();
    assert_eq!(replayed.groups.len(), 40, "the first run should keep forty groups:\n{}", replayed.text);

    let withdraw = limited(FORTY_RAILS.fix("time_limit_forty_withdraw").replay(&list).withdraw_only(), TINY);
    let report = withdraw.complete();
    let result = withdraw.result_changes();
    assert_every_group_kept(&report, &result, &replayed);
    assert_eq!(result.groups.len(), 40, "a withdraw-only round adds nothing:\n{}", result.text);

    let reselect = limited(FORTY_RAILS.fix("time_limit_forty_reselect").replay(&list), TINY);
    let report = reselect.complete();
    let result = reselect.result_changes();
    assert_every_group_kept(&report, &result, &replayed);
    assert!(open_spots(&report).is_empty(), "the replayed groups fix every rail:\n{}", report.text);
}

// -----------------------------------------------------------------------------
// A generous limit changes nothing
// -----------------------------------------------------------------------------

fn assert_same_as_unlimited(block: &Block, name: &str) {
    let control = block.fix(&format!("time_limit_{name}_none"));
    let control_report = control.complete();
    let control_changes = control.result_changes();
    assert!(!control_changes.groups.is_empty(), "the control run should add metal:\n{}", control_report.text);

    let run = limited(block.fix(&format!("time_limit_{name}_generous")), GENEROUS);
    let report = run.complete();
    let changes = run.result_changes();
    assert_eq!(changes.text, control_changes.text, "a limit of {GENEROUS} s changed the change list");
    assert_eq!(figures(&report), figures(&control_report), "a limit of {GENEROUS} s changed the report");
}

#[test]
fn generous_limit_gives_the_same_list_on_strap_only() {
    assert_same_as_unlimited(&STRAP_ONLY, "strap");
}

#[test]
fn generous_limit_gives_the_same_list_on_forty_rails() {
    assert_same_as_unlimited(&FORTY_RAILS, "forty");
}

// A kept-out net sends the rail with no window into the die-wide search.
#[test]
fn generous_limit_gives_the_same_list_with_a_kept_out_net() {
    assert_same_as_unlimited(&WIDE_SEARCH, "wide");
}

// -----------------------------------------------------------------------------
// Usage errors
// -----------------------------------------------------------------------------

fn expect_usage_error(mut run: Run, edit: impl Fn(Vec<OsString>) -> Vec<OsString>) {
    run.raw = Some(edit(run.args()));
    let outcome = run.exec();
    outcome.expect_code(2);
    let left = listing(&run.out_dir());
    assert!(left.is_empty(), "a usage error left files behind: {left:?}\ncommand: {}", outcome.command_line);
}

fn with_value(value: &'static str) -> impl Fn(Vec<OsString>) -> Vec<OsString> {
    move |mut args| {
        args.push("--time-limit".into());
        args.push(value.into());
        args
    }
}

#[test]
fn time_limit_without_a_value_is_a_usage_error() {
    expect_usage_error(STRAP_ONLY.fix("time_limit_no_value"), |mut args| {
        args.push("--time-limit".into());
        args
    });
}

#[test]
fn time_limit_followed_by_an_option_is_a_usage_error() {
    expect_usage_error(STRAP_ONLY.fix("time_limit_option_value"), |mut args| {
        let at = args.iter().position(|a| a == "--report").unwrap();
        args.insert(at, "--time-limit".into());
        args
    });
}

#[test]
fn time_limit_of_zero_is_a_usage_error() {
    expect_usage_error(STRAP_ONLY.fix("time_limit_zero"), with_value("0"));
}

#[test]
fn negative_time_limit_is_a_usage_error() {
    expect_usage_error(STRAP_ONLY.fix("time_limit_negative"), with_value("-5"));
}

#[test]
fn non_numeric_time_limit_is_a_usage_error() {
    expect_usage_error(STRAP_ONLY.fix("time_limit_text"), with_value("abc"));
}

#[test]
fn time_limit_on_check_is_a_usage_error() {
    let dir = scratch("time_limit_check");
    let run = Run::check(&dir, STRAP_ONLY.def, &[STRAP_ONLY.sidecar]);
    expect_usage_error(run, with_value("10"));
}
