// =============================================================================
// supply_pins.rs — new wires kept off supply pins of the block
// =============================================================================

mod common;
use common::*;

const LIMIT_MV: f64 = 60.0;
const PAD_UM: f64 = 5.0;

// One row, only VSS fails (0.6 um rail, about 74 mV), and TopMetal1 straps of
// 2.2 um are the only kind allowed. TopMetal1 is blocked but for the middle
// track and, in two_tracks, a track 26 tracks off it. The VSS pin VSS_south
// lies on TopMetal1 over the middle track from the die edge to the top of
// the ring's inner bar (y 0 to 14 um), so a strap there would cover its upper
// 5 um. pin_fed.sidecar has a FEED for the pin and ring_fed.sidecar does not.
fn crossing_x() -> i64 {
    dbu(track_x(middle_track(3030.0)))
}

fn free_x() -> i64 {
    dbu(track_x(middle_track(3030.0) + 26))
}

fn pin() -> Rect {
    let x = track_x(middle_track(3030.0));
    Rect::um(x - 1.5, 0.0, x + 1.5, 14.0)
}

struct Feed {
    net: String,
    layer: String,
    rect: Rect,
}

fn feeds(sidecar: &str) -> Vec<Feed> {
    records(&read(&case(sidecar)))
        .into_iter()
        .filter(|r| r.key() == "FEED")
        .map(|r| Feed {
            net: r.field(1).to_string(),
            layer: r.field(2).to_string(),
            rect: Rect::new(r.int(3), r.int(4), r.int(5), r.int(6)),
        })
        .collect()
}

// Each test runs in its own folder, because tests run side by side.
fn run(test: &str, variant: &str, sidecar: &str) -> (Report, Changes) {
    let run = Run::fix(
        &scratch(&format!("supply_pins_{test}")),
        &format!("supply_pins/{variant}.def"),
        &[&format!("supply_pins/{sidecar}.sidecar")],
    )
    .rules("supply_pins/tm1.rules");
    let report = run.complete();
    (report, run.result_changes())
}

fn vss_spots(report: &Report) -> Vec<Spot> {
    let spots: Vec<Spot> = report.spots().into_iter().filter(|s| s.net == "VSS" && s.kind == "drop").collect();
    assert!(!spots.is_empty(), "the VSS drop hot spot must be reported:\n{}", report.text);
    spots
}

fn assert_fixed(report: &Report) {
    let drop = report.net("VSS", "full", "mV");
    assert!(drop.worst_before > LIMIT_MV, "VSS start must fail, reported {}", drop.worst_before);
    assert!(drop.worst_after <= LIMIT_MV, "VSS must meet the limit after fix, reported {}", drop.worst_after);
    for spot in vss_spots(report) {
        assert_eq!(spot.state, "fixed", "hot spot {} left open:\n{}", spot.id, report.text);
    }
}

fn vss_straps_on(changes: &Changes, x: i64) -> Vec<Rect> {
    changes
        .groups
        .iter()
        .flat_map(|g| g.wires.iter())
        .filter(|w| w.net == "VSS" && w.layer == "TopMetal1" && w.rect.x0 < x && x < w.rect.x1)
        .map(|w| w.rect)
        .collect()
}

// A WIRE record no longer than 5 um either way counts as a via pad, which
// may land on a pin.
fn assert_no_wire_on_feeds(changes: &Changes, sidecar: &str) {
    let pad = dbu(PAD_UM);
    for group in &changes.groups {
        for wire in group.wires.iter().filter(|w| w.rect.length() > pad) {
            for feed in feeds(sidecar).iter().filter(|f| f.layer == wire.layer) {
                assert!(
                    !wire.rect.overlaps(&feed.rect),
                    "group {} puts {} wire {:?} over the {} FEED {:?}\n{}",
                    group.id,
                    wire.layer,
                    wire.rect,
                    feed.net,
                    feed.rect,
                    changes.text
                );
            }
        }
    }
}

// -----------------------------------------------------------------------------
// Controls with the pin left out of the feeds
// -----------------------------------------------------------------------------

// The middle track is the better one, so without the pin's FEED the strap
// takes it over the pin's metal, and only the FEED can move it.
#[test]
fn strap_crosses_the_pin_when_it_is_not_fed() {
    for variant in ["two_tracks", "crossing_only"] {
        let (report, changes) = run(&format!("control_{variant}"), variant, "ring_fed");
        assert_fixed(&report);
        let straps = vss_straps_on(&changes, crossing_x());
        assert!(!straps.is_empty(), "{variant}: no VSS strap on the middle track:\n{}", changes.text);
        assert!(
            straps.iter().any(|r| r.overlaps(&pin())),
            "{variant}: the middle strap must cover the pin's place {:?} to tell the cases apart:\n{}",
            pin(),
            changes.text
        );
    }
}

// -----------------------------------------------------------------------------
// Pin fed
// -----------------------------------------------------------------------------

#[test]
fn strap_moves_to_the_track_clear_of_a_supply_pin() {
    let (report, changes) = run("moves", "two_tracks", "pin_fed");
    assert_no_wire_on_feeds(&changes, "supply_pins/pin_fed.sidecar");
    assert!(
        vss_straps_on(&changes, crossing_x()).is_empty(),
        "no VSS strap may run on the middle track over the fed pin:\n{}",
        changes.text
    );
    assert!(!vss_straps_on(&changes, free_x()).is_empty(), "no VSS strap on the free track:\n{}", changes.text);
    assert_fixed(&report);
}

// A supply pin counts as a dont-touch site for wires.
#[test]
fn only_track_across_a_supply_pin_leaves_the_spot_open() {
    let (report, changes) = run("open", "crossing_only", "pin_fed");
    assert_no_wire_on_feeds(&changes, "supply_pins/pin_fed.sidecar");
    assert!(changes.groups.iter().all(|g| g.nets() != ["VSS"]), "no VSS group can be legal:\n{}", changes.text);
    for spot in vss_spots(&report) {
        assert_eq!(spot.state, "open", "hot spot {}:\n{}", spot.id, report.text);
        assert_eq!(spot.reason, "dont_touch", "reason of hot spot {}", spot.id);
    }
    assert_open_reasons(&report);
    let drop = report.net("VSS", "full", "mV");
    assert_eq!(drop.worst_after, drop.worst_before, "VSS drop must stay at its start");
}

// The strap on the free track ends on the ring's TopMetal2 VSS bars, which
// are fed, through TopVia2 arrays whose TopMetal2 pads lie inside the bars'
// FEED rectangles.
#[test]
fn via_pads_may_land_on_a_supply_pin() {
    let (report, changes) = run("pads", "two_tracks", "pin_fed");
    assert_fixed(&report);
    let bars: Vec<Rect> = feeds("supply_pins/pin_fed.sidecar")
        .into_iter()
        .filter(|f| f.net == "VSS" && f.layer == "TopMetal2")
        .map(|f| f.rect)
        .collect();
    let pads: Vec<Rect> = changes
        .groups
        .iter()
        .flat_map(|g| g.vias.iter())
        .filter(|v| v.net == "VSS" && v.cut == "TopVia2" && (v.x - free_x()).abs() <= 1100)
        .flat_map(|v| v.rects())
        .filter(|(layer, _)| layer == "TopMetal2")
        .map(|(_, r)| r)
        .collect();
    assert!(!pads.is_empty(), "the free track's strap must end on the TopMetal2 bars:\n{}", changes.text);
    for pad in &pads {
        assert!(pad.length() <= dbu(PAD_UM), "TopVia2 pad {pad:?} is longer than a via pad");
        let inside = bars.iter().any(|bar| bar.x0 <= pad.x0 && pad.x1 <= bar.x1 && bar.y0 <= pad.y0 && pad.y1 <= bar.y1);
        assert!(inside, "TopVia2 pad {pad:?} should lie inside a VSS TopMetal2 FEED of {bars:?}");
    }
}
