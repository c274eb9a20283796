// =============================================================================
// dead_tiles.rs — hot spots without a legal site are not searched again
// =============================================================================

mod common;
use common::*;

// The siteless and stack_blocked blocks are the spot_batches rails (300 um,
// 499.2 um apart, fed at the left end, loaded at the right end) at a 0.4%
// limit. The multi rail needs three stacks, one per iteration.
const LIMIT_MV: f64 = 4.8;
const RAIL_UM: f64 = 300.0;
const PITCH_UM: f64 = 499.2;
const FIRST_RAIL_UM: f64 = 20.0;

// Crossing block: rail A's only fix is a TopMetal2 strap between y 19 and
// 25 um, and rail B's window track lies at 1513.1 um.
const CROSSING_LIMIT_MV: f64 = 24.0;
const WINDOW_B_UM: f64 = 1513.1;
const RAIL_B_Y_UM: f64 = 31.34;

#[derive(Clone, Copy, Debug, PartialEq)]
enum Rail {
    NoWindow,
    DontTouch,
    StackBlocked,
    Multi,
}

impl Rail {
    fn reason(self) -> &'static str {
        match self {
            Rail::NoWindow => "no_free_track",
            Rail::DontTouch => "dont_touch",
            Rail::StackBlocked => "stack_blocked",
            Rail::Multi => "-",
        }
    }
}

// -----------------------------------------------------------------------------
// Progress lines
// -----------------------------------------------------------------------------

#[derive(Clone, Copy, Debug)]
struct Iteration {
    number: usize,
    open: usize,
    skipped: usize,
    searched: usize,
    batch: usize,
    kept: usize,
}

fn count(part: &str, prefix: &str, suffix: &str, line: &str) -> usize {
    part.strip_prefix(prefix)
        .and_then(|rest| rest.strip_suffix(suffix))
        .and_then(|number| number.trim().parse().ok())
        .unwrap_or_else(|| panic!("unparsed progress line '{line}': '{part}' is not '{prefix}N{suffix}'"))
}

/// Every "select: iteration" line of a run's stderr, in order.
fn iterations(stderr: &str) -> Vec<Iteration> {
    stderr
        .lines()
        .filter(|line| line.starts_with("select: iteration"))
        .map(|line| {
            let parts: Vec<&str> = line.split(", ").collect();
            assert!(parts.len() >= 6, "unparsed progress line '{line}'");
            Iteration {
                number: count(parts[0], "select: iteration ", "", line),
                open: count(parts[1], "", " open spots", line),
                skipped: count(parts[2], "", " without a site skipped", line),
                searched: count(parts[3], "", " searched", line),
                batch: count(parts[4], "batch of ", "", line),
                kept: count(parts[5], "", " kept", line),
            }
        })
        .collect()
}

// -----------------------------------------------------------------------------
// Runs
// -----------------------------------------------------------------------------

struct Selection {
    report: Report,
    changes: Changes,
    iterations: Vec<Iteration>,
    stderr: String,
}

fn fix(name: &str, def: &str, sidecar: &str, rules: &str) -> Selection {
    let dir = scratch(&format!("dead_tiles_{name}"));
    let run = Run::fix(&dir, &format!("dead_tiles/{def}.def"), &[&format!("dead_tiles/{sidecar}.sidecar")])
        .rules(&format!("dead_tiles/{rules}.rules"));
    let outcome = run.exec();
    outcome.expect_code(0);
    let iterations = iterations(&outcome.stderr);
    assert!(!iterations.is_empty(), "no progress line on stderr:\n{}", outcome.stderr);
    for (index, iteration) in iterations.iter().enumerate() {
        assert_eq!(iteration.number, index + 1, "iterations out of order:\n{}", outcome.stderr);
        assert_eq!(
            iteration.skipped + iteration.searched,
            iteration.open,
            "iteration {}: skipped and searched spots do not add up to the open ones:\n{}",
            iteration.number,
            outcome.stderr
        );
    }
    Selection { report: Report::load(&run.report), changes: run.result_changes(), iterations, stderr: outcome.stderr }
}

fn rail_of(spot: &Spot) -> usize {
    let x = spot.rect.centre().0 as f64 / DBU;
    let k = ((x - FIRST_RAIL_UM) / PITCH_UM).floor();
    assert!(k >= 0.0, "hot spot {} lies left of the first rail", spot.id);
    let k = k as usize;
    let start = FIRST_RAIL_UM + k as f64 * PITCH_UM;
    assert!(
        spot.rect.x0 as f64 / DBU >= start - 1.0 && spot.rect.x1 as f64 / DBU <= start + RAIL_UM + 1.0,
        "hot spot {} at {:?} does not lie on one rail",
        spot.id,
        spot.rect
    );
    k
}

fn kept_groups(report: &Report, spot: &str) -> Vec<GroupLine> {
    report.groups().into_iter().filter(|g| g.spot == spot && g.state == "kept").collect()
}

// =============================================================================
// Siteless spots beside one that needs three iterations
// =============================================================================

/// Checks a rail plan with one multi rail: the multi rail takes one group in
/// each of several iterations, and from the second iteration on every
/// siteless spot is skipped and ends open with its reason.
fn assert_skipped(result: &Selection, plan: &[Rail]) {
    let report = &result.report;
    let spots: Vec<Spot> = report.spots().into_iter().filter(|s| s.net == "VDD" && s.kind == "drop").collect();
    assert_eq!(spots.len(), plan.len(), "every rail must make its own hot spot:\n{}", report.text);
    assert_close(report.limit_drop(), LIMIT_MV, 1e-9, "drop limit of the rules");

    let siteless = plan.iter().filter(|&&kind| kind != Rail::Multi).count();
    for spot in &spots {
        let kind = plan[rail_of(spot)];
        if kind == Rail::Multi {
            assert_eq!(spot.state, "fixed", "hot spot {} of the multi rail:\n{}", spot.id, report.text);
            assert!(spot.after <= LIMIT_MV, "hot spot {} ends at {} mV", spot.id, spot.after);
            let kept = kept_groups(report, &spot.id);
            assert!(kept.len() >= 2, "the multi rail took {} groups, several expected:\n{}", kept.len(), report.text);
        } else {
            assert_eq!(spot.state, "open", "hot spot {} has no legal site:\n{}", spot.id, report.text);
            assert_eq!(spot.reason, kind.reason(), "reason of hot spot {}", spot.id);
            assert!(kept_groups(report, &spot.id).is_empty(), "siteless hot spot {} has a group", spot.id);
        }
    }

    // one group of the multi rail per iteration, so it is open in several
    let iterations = &result.iterations;
    let growing = iterations.iter().filter(|i| i.batch == 1).count();
    assert!(growing >= 2, "the multi rail took its groups in {growing} iterations:\n{}", result.stderr);
    let kept = report.groups().iter().filter(|g| g.state == "kept").count();
    assert_eq!(iterations[iterations.len() - 1].kept, kept, "kept groups of the last iteration:\n{}", result.stderr);

    let first = iterations[0];
    assert_eq!(first.skipped, 0, "nothing can be skipped before its first search:\n{}", result.stderr);
    assert_eq!(first.searched, plan.len(), "every spot is searched once:\n{}", result.stderr);

    for iteration in &iterations[1..] {
        assert_eq!(
            iteration.skipped, siteless,
            "iteration {}: {} spots skipped, the {siteless} siteless ones expected:\n{}",
            iteration.number, iteration.skipped, result.stderr
        );
        assert_eq!(
            iteration.searched,
            iteration.open - siteless,
            "iteration {}: only the multi rail may be searched:\n{}",
            iteration.number,
            result.stderr
        );
    }
}

// Seen to fail with MAX_ITERATIONS 1 in tm1.rules, which leaves one iteration
// line and the multi rail open.
#[test]
fn siteless_spots_are_skipped_after_their_first_search() {
    let result = fix("siteless", "siteless", "siteless", "tm1");
    assert_skipped(&result, &[Rail::NoWindow, Rail::DontTouch, Rail::Multi, Rail::NoWindow]);
    assert!(result.iterations.len() >= 3, "three iterations expected:\n{}", result.stderr);
}

// A stack site crossed by a signal is no legal site either, and nothing
// changes within its region while the multi rail, 499 um away, is fixed.
#[test]
fn stack_blocked_spot_is_skipped_after_its_first_search() {
    let result = fix("stack_blocked", "stack_blocked", "stack_blocked", "tm1");
    assert_skipped(&result, &[Rail::StackBlocked, Rail::Multi]);
    let blocked: Vec<Spot> = open_spots(&result.report);
    assert_eq!(blocked.len(), 1, "one open hot spot expected:\n{}", result.report.text);
    assert!(
        blocked[0].detail.contains(&"q_lane0@Metal3".to_string()),
        "hot spot {} must list q_lane0@Metal3, got {:?}",
        blocked[0].id,
        blocked[0].detail
    );
}

// =============================================================================
// A siteless spot given a strap end by another spot's group
// =============================================================================

// Without rail A's load no TopMetal2 strap is added, and rail B's window
// track has nothing to end on below the rail. Seen to fail when pointed at
// crossing.sidecar.
#[test]
fn crossing_control_leaves_rail_b_without_a_site() {
    let result = fix("crossing_control", "crossing", "crossing_control", "crossing");
    let spots = result.report.spots();
    assert_eq!(spots.len(), 1, "only rail B fails:\n{}", result.report.text);
    assert_eq!((spots[0].net.as_str(), spots[0].mode.as_str()), ("VDD", "half"));
    assert_eq!(spots[0].state, "open", "rail B has no legal site alone:\n{}", result.report.text);
    assert_eq!(spots[0].reason, "no_free_track");
    assert!(result.changes.groups.is_empty(), "no group can be legal:\n{}", result.changes.text);
}

// Seen to fail when pointed at crossing_control.sidecar, where rail B stays
// open and iteration 1 keeps no group.
#[test]
fn siteless_spot_is_searched_again_after_a_crossing_strap() {
    let result = fix("crossing", "crossing", "crossing", "crossing");
    let report = &result.report;
    let spot = |mode: &str| -> Spot {
        let found: Vec<Spot> = report.spots().into_iter().filter(|s| s.net == "VDD" && s.mode == mode).collect();
        assert_eq!(found.len(), 1, "one VDD hot spot in mode {mode}:\n{}", report.text);
        found[0].clone()
    };
    let rail_a = spot("full");
    let rail_b = spot("half");
    for spot in [&rail_a, &rail_b] {
        assert_eq!(spot.state, "fixed", "hot spot {}:\n{}", spot.id, report.text);
        assert!(spot.after <= CROSSING_LIMIT_MV, "hot spot {} ends at {} mV", spot.id, spot.after);
    }

    // iteration 1 fixes rail A alone, iteration 2 searches rail B again
    let iterations = &result.iterations;
    assert!(iterations.len() >= 2, "two iterations expected:\n{}", result.stderr);
    assert_eq!((iterations[0].searched, iterations[0].batch), (2, 1), "iteration 1:\n{}", result.stderr);
    assert_eq!(
        (iterations[1].open, iterations[1].skipped, iterations[1].searched, iterations[1].batch),
        (1, 0, 1, 1),
        "iteration 2 must search rail B again and fix it:\n{}",
        result.stderr
    );

    let group_a = kept_groups(report, &rail_a.id);
    let group_b = kept_groups(report, &rail_b.id);
    assert_eq!((group_a.len(), group_b.len()), (1, 1), "one group per rail:\n{}", report.text);
    let strap_a: Vec<Rect> = result
        .changes
        .group(&group_a[0].id)
        .wires
        .iter()
        .filter(|w| w.layer == "TopMetal2")
        .map(|w| w.rect)
        .collect();
    assert_eq!(strap_a.len(), 1, "rail A's group must hold one TopMetal2 strap:\n{}", result.changes.text);
    let strap_a = strap_a[0];
    assert!(
        strap_a.x0 as f64 / DBU <= WINDOW_B_UM && strap_a.x1 as f64 / DBU >= WINDOW_B_UM,
        "rail A's strap {strap_a:?} does not cross rail B's window"
    );

    // rail B's strap runs in its window from rail A's strap up past rail B
    let strap_b: Vec<Rect> = result
        .changes
        .group(&group_b[0].id)
        .wires
        .iter()
        .filter(|w| w.layer == "TopMetal1" && w.rect.height() > w.rect.width())
        .map(|w| w.rect)
        .collect();
    assert_eq!(strap_b.len(), 1, "rail B's group must hold one TopMetal1 strap:\n{}", result.changes.text);
    let strap_b = strap_b[0];
    assert!(
        (strap_b.centre().0 as f64 / DBU - WINDOW_B_UM).abs() <= 0.4,
        "rail B's strap {strap_b:?} is not in its window at {WINDOW_B_UM} um"
    );
    assert!(
        strap_b.y0 >= strap_a.y0 && strap_b.y0 <= strap_a.y1 && (strap_b.y1 as f64 / DBU) > RAIL_B_Y_UM,
        "rail B's strap {strap_b:?} must start on rail A's strap {strap_a:?} and cross rail B"
    );
}

// =============================================================================
// Wide search in a round with a kept-out net
// =============================================================================

// Wide block: rail 0 has no window and rail 1 is the multi rail. q_credit is
// kept out from a spare cell near rail 0's feed, more than 250 um from both
// hot spots. TopMetal1 is blocked from die edge to die edge but for the multi
// rail's three windows, which stay open over the full die height.
const MULTI_RAIL: usize = 1;
const WINDOW_STEP_UM: f64 = 4.56;

/// Track centres of a multi rail's three windows, nearest its loaded end first.
fn multi_windows(rail: usize) -> Vec<f64> {
    let end = FIRST_RAIL_UM + rail as f64 * PITCH_UM + RAIL_UM - 6.0;
    let first = track_x(((end - track_x(0)) / 2.28).round() as i64);
    (0..3).map(|w| first - WINDOW_STEP_UM * w as f64).collect()
}

/// Every shape of a group in one rectangle.
fn group_box(group: &Group) -> Rect {
    let rects: Vec<Rect> = group.rects().into_iter().map(|(_, r)| r).collect();
    assert!(!rects.is_empty(), "group {} holds no shape", group.id);
    rects.iter().skip(1).fold(rects[0], |a, b| Rect::new(a.x0.min(b.x0), a.y0.min(b.y0), a.x1.max(b.x1), a.y1.max(b.y1)))
}

// Rail 0's own region gives no group, so with q_credit kept out it is searched
// again die-wide and tries every TopMetal1 track, the multi rail's windows
// among them. The multi rail then takes one strap per iteration on those
// tracks, about 480 um from rail 0's hot spot. Withdrawn metal there would
// open rail 0 again, added metal must not. Seen to fail on the engine of
// commit 73acbe7, where every kept strap reopened rail 0 and iteration 2
// skipped nothing.
#[test]
fn kept_out_round_skips_a_siteless_spot_after_its_wide_search() {
    let result = fix("wide", "wide", "wide", "wide");
    assert_skipped(&result, &[Rail::NoWindow, Rail::Multi]);

    // three iterations of one group each
    let growing = result.iterations.iter().filter(|i| i.batch == 1).count();
    assert!(growing >= 3, "the multi rail took its groups in {growing} iterations:\n{}", result.stderr);

    let report = &result.report;
    let spots = report.spots();
    let siteless: Vec<&Spot> = spots.iter().filter(|s| rail_of(s) == 0).collect();
    let multi: Vec<&Spot> = spots.iter().filter(|s| rail_of(s) == MULTI_RAIL).collect();
    assert_eq!((siteless.len(), multi.len()), (1, 1), "one hot spot per rail:\n{}", report.text);
    let siteless = siteless[0];
    assert!(siteless.detail.is_empty(), "hot spot {} names {:?}", siteless.id, siteless.detail);

    // every kept strap lies in a window, away from rail 0's region
    let kept = kept_groups(report, &multi[0].id);
    assert!(kept.len() >= 3, "the multi rail took {} groups, three expected:\n{}", kept.len(), report.text);
    let windows = multi_windows(MULTI_RAIL);
    let grow = dbu(3.0);
    for line in &kept {
        let group = result.changes.group(&line.id);
        let straps: Vec<Rect> = group
            .wires
            .iter()
            .filter(|w| w.layer == "TopMetal1" && w.rect.height() > w.rect.width())
            .map(|w| w.rect)
            .collect();
        assert_eq!(straps.len(), 1, "group {} must hold one TopMetal1 strap:\n{}", line.id, result.changes.text);
        let x = straps[0].centre().0 as f64 / DBU;
        assert!(
            windows.iter().any(|w| (x - w).abs() <= 0.01),
            "strap of group {} at {x} um is in none of the windows {windows:?}",
            line.id
        );

        let reach = group_box(group);
        let reach = Rect::new(reach.x0 - grow, reach.y0 - grow, reach.x1 + grow, reach.y1 + grow);
        let gap = reach.gap(&siteless.rect) / DBU;
        assert!(
            gap > PITCH_UM / 2.0,
            "group {} grown by 3 um comes within {gap:.1} um of hot spot {}",
            line.id,
            siteless.id
        );
    }
}

// Without the KEEPOUT_NET line no wide search is made, and rail 0 is skipped
// from iteration 2 on as in the siteless block. This passes on the engine of
// commit 73acbe7 too.
#[test]
fn wide_control_without_kept_out_net_skips_as_before() {
    let result = fix("wide_control", "wide", "wide", "tm1");
    assert_skipped(&result, &[Rail::NoWindow, Rail::Multi]);
    let growing = result.iterations.iter().filter(|i| i.batch == 1).count();
    assert!(growing >= 3, "the multi rail took its groups in {growing} iterations:\n{}", result.stderr);
}
