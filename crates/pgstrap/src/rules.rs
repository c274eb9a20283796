// =============================================================================
// rules.rs — block owner's rules file
// =============================================================================

use crate::error::{Error, Result};
use crate::text::Records;

#[derive(Debug, Clone)]
pub struct Keepout {
    /// microns
    pub rect: [f64; 4],
    pub reason: String,
}

#[derive(Debug, Clone)]
pub struct Rules {
    pub drop_limit_pct: f64,
    pub em_derate: f64,
    pub strap_layers: Vec<String>,
    pub strap_widths: Vec<(String, f64)>,
    pub slack_threshold_ns: f64,
    pub clock_clearance_tracks: f64,
    pub keepouts: Vec<Keepout>,
    pub keepout_nets: Vec<(String, String)>,
    pub max_iterations: usize,
    pub max_groups: usize,
}

impl Default for Rules {
    fn default() -> Self {
        Rules {
            drop_limit_pct: 5.0,
            em_derate: 1.0,
            strap_layers: ["TopMetal1", "TopMetal2", "Metal5", "Metal4"].iter().map(|s| s.to_string()).collect(),
            strap_widths: Vec::new(),
            slack_threshold_ns: 0.1,
            clock_clearance_tracks: 2.0,
            keepouts: Vec::new(),
            keepout_nets: Vec::new(),
            max_iterations: 400,
            max_groups: 2000,
        }
    }
}

impl Rules {
    pub fn read(path: &str) -> Result<Rules> {
        let text = crate::error::read_file(path)?;
        let records = Records::new(path, &text, "PGSTRAP_RULES")?;
        let mut rules = Rules::default();
        for l in records.lines() {
            match l.keyword() {
                "DROP_LIMIT_PCT" => {
                    l.count(2)?;
                    let v = l.float(1, "pct")?;
                    if v <= 0.0 || v > 100.0 {
                        return Err(l.error(1, "pct", l.fields[1]));
                    }
                    rules.drop_limit_pct = v;
                }
                "EM_DERATE" => {
                    l.count(2)?;
                    let v = l.float(1, "factor")?;
                    if v <= 0.0 || v > 1.0 {
                        return Err(Error::input(format!(
                            "{}:{}: record EM_DERATE field 2 (factor): '{}' must lie in (0, 1]",
                            l.file, l.number, l.fields[1]
                        )));
                    }
                    rules.em_derate = v;
                }
                "STRAP_LAYERS" => {
                    if l.fields.len() < 2 {
                        l.count(2)?;
                    }
                    rules.strap_layers = l.fields[1..].iter().map(|s| s.to_string()).collect();
                }
                "STRAP_WIDTH" => {
                    l.count(3)?;
                    let v = l.float(2, "um")?;
                    if v <= 0.0 {
                        return Err(l.error(2, "um", l.fields[2]));
                    }
                    rules.strap_widths.push((l.fields[1].to_string(), v));
                }
                "SLACK_THRESHOLD_NS" => {
                    l.count(2)?;
                    rules.slack_threshold_ns = l.float(1, "ns")?;
                }
                "CLOCK_CLEARANCE_TRACKS" => {
                    l.count(2)?;
                    let v = l.float(1, "n")?;
                    if v < 0.0 {
                        return Err(l.error(1, "n", l.fields[1]));
                    }
                    rules.clock_clearance_tracks = v;
                }
                "KEEPOUT" => {
                    if l.fields.len() < 6 {
                        l.count(6)?;
                    }
                    let mut r = [0.0; 4];
                    for (i, value) in r.iter_mut().enumerate() {
                        *value = l.float(i + 1, "coordinate")?;
                    }
                    rules.keepouts.push(Keepout { rect: r, reason: l.fields[5..].join(" ") });
                }
                "KEEPOUT_NET" => {
                    if l.fields.len() < 3 {
                        l.count(3)?;
                    }
                    rules.keepout_nets.push((l.fields[1].to_string(), l.fields[2..].join(" ")));
                }
                "MAX_ITERATIONS" => {
                    l.count(2)?;
                    let v = l.int(1, "n")?;
                    if v < 0 {
                        return Err(l.error(1, "n", l.fields[1]));
                    }
                    rules.max_iterations = v as usize;
                }
                "MAX_GROUPS" => {
                    l.count(2)?;
                    let v = l.int(1, "n")?;
                    if v < 0 {
                        return Err(l.error(1, "n", l.fields[1]));
                    }
                    rules.max_groups = v as usize;
                }
                other => {
                    return Err(Error::input(format!("{}:{}: unknown record '{}'", l.file, l.number, other)));
                }
            }
        }
        Ok(rules)
    }
}
