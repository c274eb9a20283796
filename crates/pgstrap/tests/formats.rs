// =============================================================================
// formats.rs — report and change-list grammar conformance
// =============================================================================

mod common;
use common::*;

use std::collections::{BTreeMap, BTreeSet};

const KINDS: [&str; 4] = ["strap", "stack", "reinforce", "macro_feed"];
const REASONS: [&str; 7] =
    ["no_free_track", "stack_blocked", "dont_touch", "macro_internal", "timing_keepout", "iteration_limit", "withdraw_only"];

fn is_group_id(text: &str) -> bool {
    text.len() > 1 && text.starts_with('g') && text[1..].chars().all(|c| c.is_ascii_digit())
}

/// Spot identifiers are net, mode and a number joined by dots.
fn spot_parts(text: &str) -> Option<(String, String, u64)> {
    let mut parts = text.rsplitn(3, '.');
    let number = parts.next()?.parse().ok()?;
    let mode = parts.next()?.to_string();
    let net = parts.next()?.to_string();
    (!net.is_empty() && !mode.is_empty()).then_some((net, mode, number))
}

fn expect_fields(record: &Record, count: usize, at: &str) {
    assert_eq!(record.fields.len(), count, "{at}: {} takes {} fields: {}", record.key(), count - 1, record.text());
}

/// Every record of a report against the grammar; returns spot identifiers.
fn validate_report(report: &Report, design: &str, nets: &[&str], modes: &[&str]) -> BTreeSet<String> {
    let first = report.text.lines().next().unwrap_or("");
    assert_eq!(first.split('#').next().unwrap().trim(), "PGSTRAP_REPORT 1", "first line must be the version line");

    let mut seen: BTreeMap<String, usize> = BTreeMap::new();
    let mut spots = BTreeSet::new();
    let mut net_lines = BTreeSet::new();
    for record in report.records.iter().skip(1) {
        let at = format!("{}:{}", report.path.display(), record.line);
        *seen.entry(record.key().to_string()).or_default() += 1;
        match record.key() {
            "UNITS" => {
                expect_fields(record, 2, &at);
                assert_eq!(record.int(1), 1000, "{at}: UNITS must equal the DEF's");
            }
            "DESIGN" => {
                expect_fields(record, 2, &at);
                assert_eq!(record.field(1), design, "{at}");
            }
            "LIMIT" => {
                expect_fields(record, 3, &at);
                assert_eq!(record.field(1), "drop", "{at}");
                record.num(2);
            }
            "NET" => {
                expect_fields(record, 8, &at);
                let unit = record.field(5);
                assert!(unit == "mV" || unit == "x", "{at}: unit {unit}");
                record.num(3);
                record.num(4);
                assert!(record.int(6) >= 0 && record.int(7) >= 0, "{at}: failing counts");
                assert!(
                    net_lines.insert((record.field(1).to_string(), record.field(2).to_string(), unit.to_string())),
                    "{at}: repeated NET record"
                );
            }
            "SPOT" => {
                assert!(record.fields.len() >= 14, "{at}: SPOT takes at least 13 fields: {}", record.text());
                let id = record.field(1);
                let (net, mode, _) = spot_parts(id).unwrap_or_else(|| panic!("{at}: spot identifier {id}"));
                assert_eq!((net.as_str(), mode.as_str()), (record.field(2), record.field(3)), "{at}: identifier against net and mode");
                assert!(spots.insert(id.to_string()), "{at}: repeated spot {id}");
                let kind = record.field(4);
                assert!(kind == "drop" || kind == "current", "{at}: kind {kind}");
                let (x0, y0, x1, y1) = (record.int(5), record.int(6), record.int(7), record.int(8));
                assert!(x0 <= x1 && y0 <= y1, "{at}: rectangle corners out of order");
                for index in 9..12 {
                    record.num(index);
                }
                let state = record.field(12);
                let reason = record.field(13);
                let (after, limit) = (record.num(10), record.num(11));
                match state {
                    "fixed" => {
                        assert!(after <= limit * (1.0 + 1e-9), "{at}: a fixed spot must end within its limit");
                        assert_eq!(reason, "-", "{at}: a fixed spot has reason -");
                        assert_eq!(record.fields.len(), 14, "{at}: a fixed spot has no detail");
                    }
                    "open" => {
                        assert!(after > limit, "{at}: an open spot must still exceed its limit");
                        assert!(REASONS.contains(&reason), "{at}: reason {reason}");
                        if reason == "stack_blocked" {
                            assert!(record.fields.len() > 14, "{at}: stack_blocked lists its blockers");
                            for detail in &record.fields[14..] {
                                let (net, layer) = detail.split_once('@').unwrap_or_else(|| panic!("{at}: detail {detail}"));
                                assert!(!net.is_empty() && METALS.contains(&layer), "{at}: detail {detail}");
                            }
                        }
                    }
                    other => panic!("{at}: state {other}"),
                }
            }
            "GROUP" => {
                expect_fields(record, 9, &at);
                assert!(is_group_id(record.field(1)), "{at}: group identifier {}", record.field(1));
                assert!(KINDS.contains(&record.field(2)), "{at}: kind {}", record.field(2));
                assert!(spot_parts(record.field(3)).is_some(), "{at}: spot identifier {}", record.field(3));
                let state = record.field(4);
                assert!(state == "kept" || state == "dropped", "{at}: state {state}");
                record.num(5);
                assert!(record.num(6) >= 0.0, "{at}: metal area");
                assert!(record.int(7) >= 0, "{at}: via count");
                let origin = record.field(8);
                assert!(origin == "replayed" || origin == "new", "{at}: origin {origin}");
            }
            "DROPPED" => {
                assert!(record.fields.len() >= 3, "{at}: DROPPED takes a group and a reason");
                assert!(is_group_id(record.field(1)), "{at}: group identifier");
            }
            "TIME" => {
                expect_fields(record, 3, &at);
                assert!(record.num(2) >= 0.0, "{at}: seconds");
            }
            other => panic!("{at}: record {other} is not in the report grammar"),
        }
    }
    for key in ["UNITS", "DESIGN", "LIMIT"] {
        assert_eq!(seen.get(key), Some(&1), "report must hold exactly one {key} record");
    }
    for net in nets {
        for mode in modes {
            for unit in ["mV", "x"] {
                assert!(net_lines.contains(&(net.to_string(), mode.to_string(), unit.to_string())), "no NET {net} {mode} .. {unit}");
            }
        }
    }
    for group in report.groups() {
        assert!(spots.contains(&group.spot), "GROUP {} serves {}, which has no SPOT record", group.id, group.spot);
    }
    spots
}

/// Change-list checks beyond the strict reader in the harness.
fn validate_changes(changes: &Changes, report: &Report, design: &str, supplies: &[&str]) {
    assert_eq!(changes.units, 1000);
    assert_eq!(changes.design, design);
    let mut ids = BTreeSet::new();
    for group in &changes.groups {
        assert!(is_group_id(&group.id), "group identifier {}", group.id);
        assert!(ids.insert(group.id.clone()), "group {} opened twice", group.id);
        assert!(KINDS.contains(&group.kind.as_str()), "group {} kind {}", group.id, group.kind);
        let (net, _, _) = spot_parts(&group.spot).unwrap_or_else(|| panic!("group {} spot {}", group.id, group.spot));
        let nets = group.nets();
        assert_eq!(nets.len(), 1, "group {} must hold one net, holds {nets:?}", group.id);
        assert!(supplies.contains(&nets[0].as_str()), "group {} is on {}", group.id, nets[0]);
        assert_eq!(nets[0], net, "group {} serves a spot of another net", group.id);
        assert!(!group.wires.is_empty() || !group.vias.is_empty(), "group {} is empty", group.id);
        for wire in &group.wires {
            assert!(METALS.contains(&wire.layer.as_str()), "group {} wire layer {}", group.id, wire.layer);
            assert!(wire.rect.width() > 0 && wire.rect.height() > 0, "group {} wire {:?} is degenerate", group.id, wire.rect);
        }
        for via in &group.vias {
            assert!(CUTS.contains(&via.cut.as_str()), "group {} cut layer {}", group.id, via.cut);
            assert!(via.rows >= 1 && via.cols >= 1 && via.cut_w > 0 && via.cut_h > 0, "group {} via {via:?}", group.id);
            assert!(via.space_x >= 0 && via.space_y >= 0, "group {} via spacing", group.id);
        }

        let line = report.group(&group.id);
        assert_eq!(line.state, "kept", "group {} is in the change list but not kept", group.id);
        assert_eq!((line.kind.as_str(), line.spot.as_str()), (group.kind.as_str(), group.spot.as_str()), "group {}", group.id);
        // The via count may count arrays or cuts.
        let cuts: i64 = group.vias.iter().map(|v| v.rows * v.cols).sum();
        assert!(
            line.vias == group.vias.len() as i64 || line.vias == cuts,
            "group {}: report gives {} vias, the change list {} arrays of {cuts} cuts",
            group.id,
            line.vias,
            group.vias.len()
        );
    }
}

// -----------------------------------------------------------------------------

#[test]
fn fix_outputs_follow_the_grammar() {
    let dir = scratch("format_fix");
    let run = Run::fix(&dir, "strap_only/block.def", &["strap_only/block.sidecar"]);
    let report = run.complete();
    let changes = run.result_changes();

    let spots = validate_report(&report, "strap_only", &["VDD", "VSS"], &["full"]);
    assert!(!spots.is_empty(), "the case has hot spots, so SPOT records are expected");
    assert!(!changes.groups.is_empty(), "the case needs edits, so GROUP records are expected");
    assert!((report.limit_drop() - 60.0).abs() < 1e-6, "5% of 1.2 V is 60 mV");
    validate_changes(&changes, &report, "strap_only", &["VDD", "VSS"]);
    for group in report.groups() {
        assert_eq!(group.origin, "new", "group {} of a run without replay", group.id);
    }

    let raw_changes = read(changes.path.as_path());
    let first = raw_changes.lines().next().unwrap();
    assert_eq!(first.trim(), "PGSTRAP_CHANGES 1");
}

// The replayed list holds g1 and g2, and late_0 on the planted block closes
// the upper VDD stack site of g1, so g1 is dropped, g2 kept and VDD selected
// again.
#[test]
fn replay_outputs_follow_the_grammar() {
    let dir = scratch("format_replay");
    let list = Changes::load(&case("replay/two_straps.changes"));
    let run = Run::fix(&dir, "replay/planted.def", &["strap_only/block.sidecar"]).replay(&case("replay/two_straps.changes"));
    let report = run.complete();
    let changes = run.result_changes();
    validate_report(&report, "strap_only", &["VDD", "VSS"], &["full"]);
    validate_changes(&changes, &report, "strap_only", &["VDD", "VSS"]);

    let listed: BTreeSet<String> = list.groups.iter().map(|g| g.id.clone()).collect();
    let lines = report.groups();
    for group in &lines {
        let expected = if listed.contains(&group.id) { "replayed" } else { "new" };
        assert_eq!(group.origin, expected, "origin of group {}:\n{}", group.id, report.text);
    }
    for id in &listed {
        assert!(lines.iter().any(|g| &g.id == id), "group {id} of the list has no GROUP record:\n{}", report.text);
    }
    let states: Vec<(&str, &str)> = lines.iter().filter(|g| listed.contains(&g.id)).map(|g| (g.id.as_str(), g.state.as_str())).collect();
    assert_eq!(states, [("g1", "dropped"), ("g2", "kept")], "states of the replayed groups:\n{}", report.text);
    assert!(lines.iter().any(|g| g.origin == "new" && g.state == "kept"), "VDD must be selected again:\n{}", report.text);
}

// A check makes no edits, so every figure after is read as equal to the one
// before.
#[test]
fn clean_check_report_follows_the_grammar() {
    let dir = scratch("format_check");
    let run = Run::check(&dir, "rail_uniform/rail.def", &["rail_uniform/rail.sidecar"]);
    let report = run.complete();
    let spots = validate_report(&report, "rail_uniform", &["VDD", "VSS"], &["full"]);
    assert!(spots.is_empty());
    assert!(report.groups().is_empty() && report.dropped().is_empty());
    for net in ["VDD", "VSS"] {
        for unit in ["mV", "x"] {
            let figure = report.net(net, "full", unit);
            assert_eq!(figure.worst_before, figure.worst_after, "{net} {unit}");
            assert_eq!(figure.fail_before, figure.fail_after, "{net} {unit}");
        }
    }
    assert_eq!(listing(&run.out_dir()), vec!["result.report".to_string()], "check writes only its report");
}

#[test]
fn drop_limit_follows_option_and_rules() {
    let option = Run::check(&scratch("format_limit_option"), "rail_uniform/rail.def", &["rail_uniform/rail.sidecar"])
        .drop_limit(2.5)
        .complete();
    assert!((option.limit_drop() - 30.0).abs() < 1e-6, "2.5% of 1.2 V");
    let drop = option.net("VDD", "full", "mV");
    assert!(drop.fail_before > 0, "a 36 mV rail fails a 30 mV limit");
    assert!(option.spots().iter().any(|s| s.net == "VDD" && s.kind == "drop"), "VDD drop spot expected");

    let rules = Run::check(&scratch("format_limit_rules"), "rail_uniform/rail.def", &["rail_uniform/rail.sidecar"])
        .rules("formats/limit_4pct.rules")
        .complete();
    assert!((rules.limit_drop() - 48.0).abs() < 1e-6, "4% of 1.2 V");
    assert_eq!(rules.net("VDD", "full", "mV").fail_before, 0, "a 36 mV rail meets a 48 mV limit");
}

// -----------------------------------------------------------------------------
// The grammar checks themselves reject bad files
// -----------------------------------------------------------------------------

const GOOD_REPORT: &str = "PGSTRAP_REPORT 1
UNITS 1000
DESIGN rail_uniform
LIMIT drop 60.000
NET VDD full 35.9 35.9 mV 0 0
NET VDD full 0.91 0.91 x 0 0
NET VSS full 35.9 35.9 mV 0 0
NET VSS full 0.91 0.91 x 0 0
TIME total 0.01
";

fn report_is_rejected(text: &str) -> bool {
    let path = scratch("format_self_test").join("out/bad.report");
    write(&path, text);
    let report = Report::load(&path);
    std::panic::catch_unwind(|| {
        validate_report(&report, "rail_uniform", &["VDD", "VSS"], &["full"]);
    })
    .is_err()
}

fn changes_are_rejected(text: &str) -> bool {
    let path = scratch("format_self_test_changes").join("out/bad.changes");
    write(&path, text);
    std::panic::catch_unwind(|| {
        Changes::load(&path);
    })
    .is_err()
}

#[test]
fn grammar_checks_reject_bad_files() {
    assert!(!report_is_rejected(GOOD_REPORT), "the good report must pass");
    for (old, new) in [
        ("PGSTRAP_REPORT 1", "PGSTRAP_REPORT 2"),
        ("NET VSS full 0.91 0.91 x 0 0", "NET VSS full 0.91 0.91 x 0"),
        ("NET VSS full 0.91 0.91 x 0 0", "NET VSS full 0.91 0.91 A 0 0"),
        ("TIME total 0.01", "TIME total 0.0.1"),
        ("TIME total 0.01", "SPOT VDD.full.1 VDD full drop 0 0 1 1 70 70 60 open -"),
        ("TIME total 0.01", "SPOT VDD.full.1 VDD full drop 0 0 1 1 70 50 60 fixed no_free_track"),
        ("TIME total 0.01", "GROUP 7 strap VDD.full.1 kept 1 2 3 new"),
        ("TIME total 0.01", "DELETE g1"),
        ("NET VSS full 0.91 0.91 x 0 0\n", ""),
    ] {
        assert!(report_is_rejected(&GOOD_REPORT.replacen(old, new, 1)), "a report with '{new}' must be rejected");
    }

    let with_group = GOOD_REPORT.replacen("TIME", "SPOT VDD.full.1 VDD full drop 0 0 1 1 70 50 60 fixed -\nGROUP g1 strap VDD.full.1 kept 1.5e-3 2.000 3 new\nTIME", 1);
    assert!(!report_is_rejected(&with_group), "the good report with a group must pass");
    for (old, new) in [
        ("2.000 3 new", "2.000 3"),
        ("2.000 3 new", "2.000 3 old"),
        ("2.000 3 new", "2.000 3 new replayed"),
        ("kept 1.5e-3", "lost 1.5e-3"),
    ] {
        assert!(report_is_rejected(&with_group.replacen(old, new, 1)), "a report with '{new}' must be rejected");
    }

    let good = "PGSTRAP_CHANGES 1\nUNITS 1000\nDESIGN d\nGROUP g1 stack VDD.full.1\n\
                VIA g1 VDD Via1 190 190 1 1 0 0 220 220 50 50 50 50\nWIRE g1 VDD Metal2 0 0 10 10\n";
    assert!(!changes_are_rejected(good), "the good change list must pass");
    for (old, new) in [
        ("PGSTRAP_CHANGES 1", "PGSTRAP_CHANGE 1"),
        ("50 50 50 50\n", "50 50 50\n"),
        ("WIRE g1", "WIRE g2"),
        ("WIRE g1 VDD Metal2 0 0 10 10", "DELETE g1 VDD Metal2 0 0 10 10"),
        ("WIRE g1 VDD Metal2 0 0 10 10", "WIRE g1 VDD Metal2 0 0 10.5 10"),
    ] {
        assert!(changes_are_rejected(&good.replacen(old, new, 1)), "a change list with '{new}' must be rejected");
    }
}
