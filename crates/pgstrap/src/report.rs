// =============================================================================
// report.rs — report records
// =============================================================================

use std::fmt::Write;

use crate::check::Summary;
use crate::geom::Rect;
use crate::spots::Spot;

pub struct GroupLine {
    pub id: String,
    pub kind: String,
    pub spot: String,
    pub kept: bool,
    pub gain: f64,
    pub metal_um2: f64,
    pub vias: usize,
    /// read from the replayed change list, not selected by the run
    pub replayed: bool,
}

pub struct Report {
    pub dbu: i64,
    pub design: String,
    pub drop_limit: f64,
    /// (net, mode, before, after)
    pub nets: Vec<(String, String, Summary, Summary)>,
    pub spots: Vec<Spot>,
    pub spot_names: Vec<(String, String)>,
    pub groups: Vec<GroupLine>,
    pub dropped: Vec<(String, String)>,
    pub times: Vec<(String, f64)>,
}

impl Report {
    pub fn render(&self) -> String {
        let mut out = String::new();
        writeln!(out, "PGSTRAP_REPORT 1").unwrap();
        writeln!(out, "UNITS {}", self.dbu).unwrap();
        writeln!(out, "DESIGN {}", self.design).unwrap();
        writeln!(out, "LIMIT drop {:.3}", self.drop_limit * 1e3).unwrap();
        for (net, mode, before, after) in &self.nets {
            writeln!(
                out,
                "NET {} {} {:.3} {:.3} mV {} {}",
                net,
                mode,
                before.worst_drop * 1e3,
                after.worst_drop * 1e3,
                before.failing_nodes,
                after.failing_nodes
            )
            .unwrap();
            writeln!(
                out,
                "NET {} {} {:.4} {:.4} x {} {}",
                net, mode, before.worst_ratio, after.worst_ratio, before.failing_edges, after.failing_edges
            )
            .unwrap();
        }
        for (s, (net, mode)) in self.spots.iter().zip(self.spot_names.iter()) {
            let scale = 1e3;
            let Rect { x0, y0, x1, y1 } = s.bbox;
            let state = if s.open { "open" } else { "fixed" };
            let reason = if s.open { s.reason.as_str() } else { "-" };
            let reason = if reason.is_empty() { "iteration_limit" } else { reason };
            let mut line = format!(
                "SPOT {} {} {} {} {} {} {} {} {:.3} {:.3} {:.3} {} {}",
                s.id,
                net,
                mode,
                s.kind.name(),
                x0,
                y0,
                x1,
                y1,
                s.before * scale,
                s.after * scale,
                s.limit * scale,
                state,
                reason
            );
            if s.open {
                for d in &s.detail {
                    line.push(' ');
                    line.push_str(d);
                }
            }
            writeln!(out, "{line}").unwrap();
        }
        for g in &self.groups {
            writeln!(
                out,
                "GROUP {} {} {} {} {:.6e} {:.3} {} {}",
                g.id,
                g.kind,
                g.spot,
                if g.kept { "kept" } else { "dropped" },
                g.gain,
                g.metal_um2,
                g.vias,
                if g.replayed { "replayed" } else { "new" }
            )
            .unwrap();
        }
        for (g, reason) in &self.dropped {
            writeln!(out, "DROPPED {g} {reason}").unwrap();
        }
        for (step, seconds) in &self.times {
            writeln!(out, "TIME {step} {seconds:.3}").unwrap();
        }
        out
    }
}

/// Writes every output under a temporary name, then renames them all, so an error leaves nothing.
pub fn write_outputs(files: &[(String, String)]) -> crate::error::Result<()> {
    let mut temporary = Vec::new();
    for (path, text) in files {
        let tmp = format!("{}.tmp{}", path, std::process::id());
        if let Err(e) = std::fs::write(&tmp, text) {
            for t in &temporary {
                let _ = std::fs::remove_file(t);
            }
            let _ = std::fs::remove_file(&tmp);
            return Err(crate::error::Error::input(format!("{path}: cannot write file ({e})")));
        }
        temporary.push(tmp);
    }
    for ((path, _), tmp) in files.iter().zip(temporary.iter()) {
        if let Err(e) = std::fs::rename(tmp, path) {
            for t in &temporary {
                let _ = std::fs::remove_file(t);
            }
            return Err(crate::error::Error::input(format!("{path}: cannot write file ({e})")));
        }
    }
    Ok(())
}
