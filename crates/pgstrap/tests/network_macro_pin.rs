// =============================================================================
// network_macro_pin.rs — new via on a macro pin of openroad's network
// =============================================================================

mod common;
use common::*;

use std::path::{Path, PathBuf};

const METAL5_RSQ: f64 = 0.103;
const TOPMETAL1_RSQ: f64 = 0.021;
const TOPVIA1_OHMS: f64 = 4.0;
const STRAP_W: f64 = 2.2;
const PIN_W: f64 = 1.0;
const MACRO_MA: f64 = 1.0;

// TopMetal1 straps (x in um), each from y 10 to 50 um and held at both ends.
// The macro pin runs under all three at y 30 um, with a one-cut TopVia1 under
// the left and middle straps only.
const LEFT: f64 = 69.86;
const MIDDLE: f64 = 92.66;
const RIGHT: f64 = 138.26;

// -----------------------------------------------------------------------------
// Hand solution
// -----------------------------------------------------------------------------

#[derive(Clone, Copy, PartialEq, Debug)]
enum Join {
    None,
    Nearest,
    Farthest,
    Short,
}

// Free nodes of the mesh
const LEFT_STRAP: usize = 0;
const LEFT_PIN: usize = 1;
const MIDDLE_PIN: usize = 2;
const MIDDLE_STRAP: usize = 3;
const RIGHT_STRAP: usize = 4;
const NEW_PIN: usize = 5;
const TERMINAL: usize = 6;
const NODES: usize = 7;

struct Mesh {
    conductance: [[f64; NODES]; NODES],
}

impl Mesh {
    // None stands for a held node
    fn resistor(&mut self, a: Option<usize>, b: Option<usize>, ohms: f64) {
        let g = 1.0 / ohms;
        for (p, q) in [(a, b), (b, a)] {
            if let Some(p) = p {
                self.conductance[p][p] += g;
                if let Some(q) = q {
                    self.conductance[p][q] -= g;
                }
            }
        }
    }

    // Gaussian elimination without pivoting, as the matrix is diagonally dominant
    fn solve(mut self, mut load: [f64; NODES]) -> [f64; NODES] {
        let a = &mut self.conductance;
        for k in 0..NODES {
            for i in k + 1..NODES {
                let factor = a[i][k] / a[k][k];
                for j in k..NODES {
                    a[i][j] -= factor * a[k][j];
                }
                load[i] -= factor * load[k];
            }
        }
        let mut drop = [0.0; NODES];
        for k in (0..NODES).rev() {
            let beyond: f64 = (k + 1..NODES).map(|j| a[k][j] * drop[j]).sum();
            drop[k] = (load[k] - beyond) / a[k][k];
        }
        drop
    }
}

fn strap_ohms(length: f64) -> f64 {
    TOPMETAL1_RSQ * length / STRAP_W
}

fn pin_ohms(length: f64) -> f64 {
    METAL5_RSQ * length / PIN_W
}

// Drops in mV of every free node with the macro's 1 mA at its terminal
fn drops(join: Join) -> [f64; NODES] {
    let mut mesh = Mesh { conductance: [[0.0; NODES]; NODES] };
    for strap in [LEFT_STRAP, MIDDLE_STRAP, RIGHT_STRAP] {
        mesh.resistor(Some(strap), None, strap_ohms(20.0));
        mesh.resistor(Some(strap), None, strap_ohms(20.0));
    }
    mesh.resistor(Some(LEFT_STRAP), Some(LEFT_PIN), TOPVIA1_OHMS);
    mesh.resistor(Some(MIDDLE_STRAP), Some(MIDDLE_PIN), TOPVIA1_OHMS);
    mesh.resistor(Some(LEFT_PIN), Some(MIDDLE_PIN), pin_ohms(MIDDLE - LEFT));
    mesh.resistor(Some(TERMINAL), Some(MIDDLE_PIN), 1e-3);

    // The new TopVia1 of two cuts at the right strap
    match join {
        Join::None => mesh.resistor(Some(NEW_PIN), None, 1e12),
        Join::Nearest => {
            mesh.resistor(Some(RIGHT_STRAP), Some(NEW_PIN), TOPVIA1_OHMS / 2.0);
            mesh.resistor(Some(NEW_PIN), Some(MIDDLE_PIN), pin_ohms(RIGHT - MIDDLE));
        }
        Join::Farthest => {
            mesh.resistor(Some(RIGHT_STRAP), Some(NEW_PIN), TOPVIA1_OHMS / 2.0);
            mesh.resistor(Some(NEW_PIN), Some(LEFT_PIN), pin_ohms(RIGHT - LEFT));
        }
        Join::Short => {
            mesh.resistor(Some(RIGHT_STRAP), Some(NEW_PIN), TOPVIA1_OHMS / 2.0);
            mesh.resistor(Some(NEW_PIN), Some(MIDDLE_PIN), 1e-9);
        }
    }

    let mut load = [0.0; NODES];
    load[TERMINAL] = MACRO_MA;
    mesh.solve(load)
}

fn worst(join: Join) -> f64 {
    drops(join).iter().cloned().fold(0.0, f64::max)
}

// -----------------------------------------------------------------------------
// Runs
// -----------------------------------------------------------------------------

fn replay(name: &str, changes: &Path) -> Run {
    let dir = scratch(name);
    let mut lefs = tech();
    lefs.push(case("network_macro_pin/pinmacro.lef"));
    let mut run = Run::new(
        &dir,
        "fix",
        case("network_macro_pin/block.def"),
        vec![case("network_macro_pin/nominal.sidecar")],
    );
    run.lefs = lefs;
    run.changes = Some(dir.join("out/result.changes"));
    run.replay(changes).withdraw_only()
}

fn stack() -> PathBuf {
    case("network_macro_pin/stack.changes")
}

// -----------------------------------------------------------------------------
// Extension of the pin
// -----------------------------------------------------------------------------

// The via lands 45.6 um right of the middle via, beyond the only pin resistor
// of the network (left to middle via). The pin is extended from the middle
// node by 0.103 x 45.6 / 1.0 = 4.697 ohm, and the strap resistor above is
// split in half.
#[test]
fn new_via_extends_the_pin_from_its_nearest_node() {
    let run = replay("network_macro_pin", &stack());
    let report = run.complete();
    assert_kept_unchanged(&report, &run.result_changes(), Changes::load(&stack()).group("g1"));

    let before = worst(Join::None);
    let expected = worst(Join::Nearest);
    assert_close(before, 2.5050, 1e-4, "hand figure before the via");
    assert_close(expected, 1.8305, 1e-4, "hand figure with the pin extended");
    let short = worst(Join::Short);
    let farthest = worst(Join::Farthest);
    for (other, what) in [(before, "floating"), (short, "joined at zero ohm"), (farthest, "extended from the left node")] {
        assert!((other - expected).abs() > 0.1 * expected, "the case must tell the extension from a via {what}");
    }

    let vdd = report.net("VDD", "full", "mV");
    assert_close(vdd.worst_before, before, 0.002, "VDD worst drop before");
    assert_close(vdd.worst_after, expected, 0.002, "VDD worst drop with the pin extended");

    // Neither floating nor shorted
    assert!(
        (vdd.worst_after - before).abs() > 0.1 * expected && (vdd.worst_after - short).abs() > 0.1 * expected,
        "VDD worst drop {} reads the new via as floating ({before}) or joined without the pin ({short})",
        vdd.worst_after
    );
}
