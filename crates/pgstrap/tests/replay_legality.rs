// =============================================================================
// replay_legality.rs — replayed lists held to legality on a fresh export
// =============================================================================

mod common;
use common::*;

use std::collections::BTreeSet;

// The ring cases are the strap_only block with q_head on Metal3 0.495 um above
// the upper VDD stack of the middle strap g1 and q_m5 on Metal5 under that
// strap, both of 5 ns slack in the export that the lists were made on. g2 is
// a VSS strap 300 tracks to the left and lies near neither net.
const FOLDER: &str = "replay_legality";

fn input(name: &str) -> String {
    format!("{FOLDER}/{name}")
}

fn replay(test: &str, def: &str, sidecar: &str, list: &str) -> Run {
    Run::fix(&scratch(&format!("replay_legality_{test}")), &input(def), &[&input(sidecar)]).replay(&case(&input(list)))
}

fn replayed(list: &str) -> Changes {
    Changes::load(&case(&input(list)))
}

struct Replay {
    report: Report,
    result: Changes,
    original: Changes,
}

fn withdraw_only(test: &str, def: &str, sidecar: &str, list: &str) -> Replay {
    let run = replay(test, def, sidecar, list).withdraw_only();
    let report = run.complete();
    Replay { report, result: run.result_changes(), original: replayed(list) }
}

// -----------------------------------------------------------------------------
// Report fields
// -----------------------------------------------------------------------------

fn origin(report: &Report, id: &str) -> String {
    let found: Vec<&Record> = report.records.iter().filter(|r| r.key() == "GROUP" && r.field(1) == id).collect();
    assert_eq!(found.len(), 1, "expected one GROUP {id} record in\n{}", report.text);
    origin_field(found[0], report)
}

fn origin_field(record: &Record, report: &Report) -> String {
    assert_eq!(
        record.fields.len(),
        9,
        "line {}: GROUP takes eight fields, the last its origin: {}\n{}",
        record.line,
        record.text(),
        report.text
    );
    record.field(8).to_string()
}

fn reason(report: &Report, id: &str) -> String {
    let reasons: Vec<String> =
        report.dropped().into_iter().filter(|(group, _)| group == id).map(|(_, reason)| reason).collect();
    assert_eq!(reasons.len(), 1, "expected one DROPPED record for {id}:\n{}", report.text);
    reasons[0].clone()
}

fn names_net(text: &str, net: &str) -> bool {
    text.split(|c: char| !(c.is_ascii_alphanumeric() || c == '_')).any(|token| token == net)
}

fn mentions(text: &str, word: &str) -> bool {
    text.to_lowercase().contains(&word.to_lowercase())
}

// -----------------------------------------------------------------------------
// Checks
// -----------------------------------------------------------------------------

fn assert_dropped(outcome: &Replay, id: &str) -> String {
    assert_dropped_with_reason(&outcome.report, &outcome.result, outcome.original.group(id));
    assert!(
        outcome.result.groups.iter().all(|g| g.id != id),
        "the new list still opens dropped group {id}:\n{}",
        outcome.result.text
    );
    reason(&outcome.report, id)
}

fn assert_kept(outcome: &Replay, id: &str) {
    assert_kept_unchanged(&outcome.report, &outcome.result, outcome.original.group(id));
}

fn assert_all_kept(outcome: &Replay) {
    assert!(outcome.report.dropped().is_empty(), "nothing should be dropped:\n{}", outcome.report.text);
    for group in &outcome.original.groups {
        assert_kept(outcome, &group.id);
    }
}

fn assert_clearance_reason(text: &str, id: &str, net: &str) {
    assert!(
        text.starts_with("timing_keepout") && names_net(text, net),
        "DROPPED {id} should give the timing clearance of {net} as its reason, reads '{text}'"
    );
}

// =============================================================================
// Nets claimed by the clock tree or the timing after a drop
// =============================================================================

// The engine before the full replay legality already dropped this group whole,
// with timing_keepout q_head@Metal3; it failed there only on the GROUP
// record's origin field.
#[test]
fn strap_beside_a_net_that_became_a_clock_is_dropped() {
    let outcome = withdraw_only("clock", "clock.def", "clock.sidecar", "two_groups.changes");
    let text = assert_dropped(&outcome, "g1");
    assert_clearance_reason(&text, "g1", "q_head");
    assert_kept(&outcome, "g2");
}

#[test]
fn clock_net_named_only_by_the_sidecar_drops_the_strap() {
    let outcome = withdraw_only("clock_sidecar_only", "before.def", "clock.sidecar", "two_groups.changes");
    let text = assert_dropped(&outcome, "g1");
    assert_clearance_reason(&text, "g1", "q_head");
    assert_kept(&outcome, "g2");
}

#[test]
fn clock_net_of_a_second_mode_drops_the_strap() {
    let outcome = withdraw_only("half_clock", "before.def", "half_clock.sidecar", "two_groups.changes");
    let text = assert_dropped(&outcome, "g1");
    assert_clearance_reason(&text, "g1", "q_head");
    assert_kept(&outcome, "g2");
}

// Seen to fail with clock.sidecar in place of before.sidecar.
#[test]
fn replay_on_the_export_it_was_made_on_keeps_both_straps() {
    let outcome = withdraw_only("unchanged", "before.def", "before.sidecar", "two_groups.changes");
    assert_all_kept(&outcome);
}

// The TopMetal1 strap lies on the layer directly above q_m5.
#[test]
fn strap_over_a_net_that_became_low_slack_is_dropped() {
    let outcome = withdraw_only("low_slack", "before.def", "m5_low_slack.sidecar", "two_groups.changes");
    let text = assert_dropped(&outcome, "g1");
    assert_clearance_reason(&text, "g1", "q_m5");
    assert_kept(&outcome, "g2");
}

// Only stack pads of g1 lie within the clearance of q_head, and a pad keeps
// the clearance from clock and kept-out nets only.
// Seen to fail with clock.sidecar in place of head_low_slack.sidecar.
#[test]
fn stack_pads_beside_a_low_slack_net_are_kept() {
    let outcome = withdraw_only("head_low_slack", "before.def", "head_low_slack.sidecar", "two_groups.changes");
    assert_all_kept(&outcome);
}

// Seen to fail on an engine whose GROUP record has seven fields.
#[test]
fn replayed_groups_report_origin_replayed() {
    let outcome = withdraw_only("origin_replayed", "clock.def", "clock.sidecar", "two_groups.changes");
    for id in ["g1", "g2"] {
        assert_eq!(origin(&outcome.report, id), "replayed", "origin of GROUP {id}\n{}", outcome.report.text);
    }
    assert_eq!(outcome.report.group("g1").state, "dropped");
    assert_eq!(outcome.report.group("g2").state, "kept");
}

// =============================================================================
// Groups of one list checked against each other
// =============================================================================

// g1 (VDD) and g2 (VSS) run on neighbouring TopMetal1 tracks, 0.08 um apart
// against a spacing of 1.64 um, or on one track.
// Seen to fail on beside_swapped.changes.
#[test]
fn later_of_two_close_straps_is_dropped() {
    let outcome = withdraw_only("beside", "before.def", "before.sidecar", "beside.changes");
    let text = assert_dropped(&outcome, "g2");
    assert!(mentions(&text, "spacing"), "DROPPED g2 should give the spacing as its reason, reads '{text}'");
    assert_kept(&outcome, "g1");
}

// Seen to fail on beside.changes.
#[test]
fn list_order_decides_which_close_strap_is_dropped() {
    let outcome = withdraw_only("beside_swapped", "before.def", "before.sidecar", "beside_swapped.changes");
    let text = assert_dropped(&outcome, "g1");
    assert!(mentions(&text, "spacing"), "DROPPED g1 should give the spacing as its reason, reads '{text}'");
    assert_kept(&outcome, "g2");
}

// Seen to fail on two_groups.changes.
#[test]
fn later_of_two_straps_on_one_track_is_dropped() {
    let outcome = withdraw_only("same_track", "before.def", "before.sidecar", "same_track.changes");
    assert_dropped(&outcome, "g2");
    assert_kept(&outcome, "g1");
}

// Seen to fail on same_track.changes.
#[test]
fn each_vss_strap_alone_is_kept() {
    for list in ["beside_vss_only.changes", "same_track_vss_only.changes"] {
        let test = list.trim_end_matches(".changes");
        let outcome = withdraw_only(test, "before.def", "before.sidecar", list);
        assert_all_kept(&outcome);
    }
}

// =============================================================================
// Other rules on the fresh export
// =============================================================================

// VSS_south, a fed 7 um pin on TopMetal1, now runs from the die edge over the
// inner VSS bar under g2, so the strap covers 5 um of it.
// Seen to fail on an engine that gives dont_touch as the reason.
#[test]
fn strap_over_a_new_supply_pin_is_dropped() {
    let outcome = withdraw_only("supply_pin", "supply_pin.def", "supply_pin.sidecar", "two_groups.changes");
    let text = assert_dropped(&outcome, "g2");
    assert!(
        mentions(&text, "pin") || mentions(&text, "feed"),
        "DROPPED g2 should give the supply pin as its reason, reads '{text}'"
    );
    assert_kept(&outcome, "g1");
}

// The stock grid of the fresh export has a 6 um VDD stripe on the middle
// track, which holds the whole TopMetal1 wire of g1.
// Seen to fail on an engine that gives spacing to VDD as the reason.
#[test]
fn strap_inside_a_new_stock_stripe_is_dropped() {
    let outcome = withdraw_only("stock_stripe", "stock_stripe.def", "before.sidecar", "two_groups.changes");
    let text = assert_dropped(&outcome, "g1");
    assert!(
        mentions(&text, "inside") || mentions(&text, "own"),
        "DROPPED g1 should give the wire inside metal of its own net as its reason, reads '{text}'"
    );
    assert_kept(&outcome, "g2");
}

// u4, whose pin A is on q_move, has moved under the Metal2 pad of g1's
// stack. The pad is a WIRE record, not the enclosure of a via.
// Seen to fail on pins_before.def.
#[test]
fn stack_pad_over_a_moved_cell_is_dropped() {
    let outcome = withdraw_only("pins_moved", "pins_moved.def", "pins.sidecar", "pins.changes");
    assert_dropped(&outcome, "g1");
    assert_kept(&outcome, "g2");
}

// Seen to fail on pins_moved.def.
#[test]
fn stack_pads_clear_of_every_cell_are_kept() {
    let outcome = withdraw_only("pins_before", "pins_before.def", "pins.sidecar", "pins.changes");
    assert_all_kept(&outcome);
}

// g3 joins the inner VSS bar and the TopMetal2 piece over its top with a
// TopVia2 each, whose cuts lie 0.72 um apart against 1.06 um.
// Seen to fail on an engine that checks each replayed via against the layout alone.
#[test]
fn own_vias_closer_than_the_cut_spacing_drop_the_group() {
    let outcome = withdraw_only("close_cuts", "before.def", "before.sidecar", "close_cuts.changes");
    let text = assert_dropped(&outcome, "g3");
    assert!(
        mentions(&text, "spacing") && text.contains("TopVia2"),
        "DROPPED g3 should give the TopVia2 cut spacing as its reason, reads '{text}'"
    );
    assert_kept(&outcome, "g1");
}

// Seen to fail with clock.sidecar in place of before.sidecar.
#[test]
fn strap_joined_by_one_via_over_the_piece_is_kept() {
    let outcome = withdraw_only("piece_strap", "before.def", "before.sidecar", "piece_strap.changes");
    assert_all_kept(&outcome);
}

// =============================================================================
// Origin of selected groups
// =============================================================================

// q_head's least clearance on Metal2 to Metal4 (0.21 um spacing and two
// pitches of 0.42 um), as in the timing_clearance tests.
const HEAD_CLEARANCE_UM: f64 = 1.05;

fn q_head() -> Rect {
    let x = track_x(middle_track(3030.0));
    Rect::um(x - 15.1, 31.98, x + 15.1, 32.18)
}

#[test]
fn groups_selected_after_a_replay_are_new() {
    let run = replay("origin_new", "clock.def", "clock.sidecar", "two_groups.changes");
    let report = run.complete();
    let result = run.result_changes();
    let original = replayed("two_groups.changes");
    let listed: BTreeSet<&str> = original.groups.iter().map(|g| g.id.as_str()).collect();

    assert_eq!(report.group("g1").state, "dropped", "g1 lies within the clearance of the clock q_head");
    assert_eq!(report.group("g2").state, "kept");
    for id in &listed {
        assert_eq!(origin(&report, id), "replayed", "origin of GROUP {id}\n{}", report.text);
    }

    let selected: Vec<&Record> =
        report.records.iter().filter(|r| r.key() == "GROUP" && !listed.contains(r.field(1))).collect();
    assert!(!selected.is_empty(), "VDD fails without g1, so the run must select groups:\n{}", report.text);
    for record in &selected {
        assert_eq!(origin_field(record, &report), "new", "origin of {}", record.text());
    }
    for group in result.groups.iter().filter(|g| !listed.contains(g.id.as_str())) {
        assert_eq!(origin(&report, &group.id), "new", "origin of selected group {}", group.id);
        for (layer, rect) in group.rects() {
            if ["Metal2", "Metal3", "Metal4"].contains(&layer.as_str()) {
                let gap = rect.gap(&q_head()) / DBU;
                assert!(
                    gap >= HEAD_CLEARANCE_UM - 1e-6,
                    "group {} puts {layer} {rect:?} {gap:.3} um from q_head",
                    group.id
                );
            }
        }
    }
}

#[test]
fn groups_of_a_run_without_replay_are_new() {
    let run = Run::fix(&scratch("replay_legality_plain"), &input("before.def"), &[&input("before.sidecar")]);
    let report = run.complete();
    let groups: Vec<&Record> = report.records.iter().filter(|r| r.key() == "GROUP").collect();
    assert!(!groups.is_empty(), "both nets fail at the start, so the run must select groups:\n{}", report.text);
    for record in groups {
        assert_eq!(origin_field(record, &report), "new", "origin of {}", record.text());
    }
}
