// =============================================================================
// check.rs — drops, branch currents and their limits
// =============================================================================

use crate::error::Result;
use crate::grid::{EdgeKind, NetGraph};
use crate::solve::Factor;
use crate::tech::Tech;

/// A solved net: drops per mode and node, and the limit of each edge.
pub struct NetState {
    pub graph: NetGraph,
    pub factor: Factor,
    pub drops: Vec<Vec<f64>>,
    pub limits: Vec<f64>,
    pub drop_limit: f64,
}

#[derive(Debug, Clone, Copy, Default)]
pub struct Summary {
    pub worst_drop: f64,
    pub failing_nodes: usize,
    pub worst_ratio: f64,
    pub failing_edges: usize,
    pub excess: f64,
}

/// A figure fails only when it exceeds its limit by more than rounding.
pub const FAIL_MARGIN: f64 = 1.0 + 1e-9;

pub fn edge_limit(tech: &Tech, kind: &EdgeKind) -> f64 {
    match kind {
        EdgeKind::Wire { layer, width, .. } => tech.wire_limit(*layer, *width).unwrap_or(f64::INFINITY),
        EdgeKind::Via { layer, cuts, .. } => tech.cut_limit(*layer).map(|c| c * *cuts as f64).unwrap_or(f64::INFINITY),
        EdgeKind::Link => f64::INFINITY,
    }
}

impl NetState {
    pub fn new(tech: &Tech, graph: NetGraph, drop_limit: f64) -> Result<NetState> {
        let factor = Factor::new(&graph)?;
        let drops = factor.solve_nodes(&graph.loads);
        let limits = graph.edges.iter().map(|e| edge_limit(tech, &e.kind)).collect();
        Ok(NetState { graph, factor, drops, limits, drop_limit })
    }

    pub fn current(&self, mode: usize, edge: usize) -> f64 {
        let e = &self.graph.edges[edge];
        e.g * (self.drops[mode][e.a as usize] - self.drops[mode][e.b as usize])
    }

    pub fn summary(&self, mode: usize) -> Summary {
        let mut s = Summary::default();
        for d in &self.drops[mode] {
            s.worst_drop = s.worst_drop.max(*d);
            if *d > self.drop_limit * FAIL_MARGIN {
                s.failing_nodes += 1;
                s.excess += (*d - self.drop_limit) / self.drop_limit;
            }
        }
        for e in 0..self.graph.edges.len() {
            let ratio = self.current(mode, e).abs() / self.limits[e];
            s.worst_ratio = s.worst_ratio.max(ratio);
            if ratio > FAIL_MARGIN {
                s.failing_edges += 1;
                s.excess += ratio - 1.0;
            }
        }
        s
    }

    /// Gradient of the summed excess of one mode with respect to the drops.
    pub fn excess_gradient(&self, mode: usize) -> Vec<f64> {
        let n = self.graph.nodes.len();
        let mut grad = vec![0.0; n];
        for i in 0..n {
            if self.drops[mode][i] > self.drop_limit * FAIL_MARGIN {
                grad[i] += 1.0 / self.drop_limit;
            }
        }
        for (k, e) in self.graph.edges.iter().enumerate() {
            let current = self.current(mode, k);
            if current.abs() > self.limits[k] * FAIL_MARGIN {
                let s = current.signum() * e.g / self.limits[k];
                grad[e.a as usize] += s;
                grad[e.b as usize] -= s;
            }
        }
        for (i, g) in grad.iter_mut().enumerate() {
            if self.graph.fixed[i] {
                *g = 0.0;
            }
        }
        grad
    }

    pub fn excess(&self) -> f64 {
        (0..self.drops.len()).map(|m| self.summary(m).excess).sum()
    }
}
