// =============================================================================
// sidecar.rs — supplies, feeds, currents and slacks of the export
// =============================================================================

use std::collections::HashMap;

use crate::error::{Error, Result};
use crate::geom::Rect;
use crate::text::{Line, Records};

#[derive(Debug, Clone)]
pub struct Supply {
    pub net: String,
    pub ground: bool,
    pub volts: f64,
    pub place: String,
}

#[derive(Debug, Clone)]
pub struct Feed {
    pub net: String,
    pub layer: String,
    pub rect: Rect,
    pub file: String,
    pub line: usize,
}

#[derive(Debug, Clone)]
pub struct Slack {
    pub setup: f64,
    pub hold: f64,
}

#[derive(Debug, Clone)]
pub struct DontTouch {
    pub rect: Rect,
    pub reason: String,
}

#[derive(Debug, Default)]
pub struct Sidecar {
    pub units: Option<(i64, String)>,
    pub design: Option<String>,
    pub supplies: Vec<Supply>,
    pub feeds: Vec<Feed>,
    pub modes: Vec<String>,
    pub corners: Vec<String>,
    /// instance -> (mode -> amps), with the file and line of its first record
    pub currents: HashMap<String, (HashMap<String, f64>, String, usize)>,
    pub current_order: Vec<String>,
    pub slacks: HashMap<String, Vec<Slack>>,
    pub clock_nets: HashMap<String, Vec<String>>,
    pub dont_touch: Vec<DontTouch>,
    /// net -> (network file, terminals file), as paths from the working folder
    pub networks: HashMap<String, (String, String)>,
}

impl Sidecar {
    pub fn read(&mut self, path: &str) -> Result<()> {
        let text = crate::error::read_file(path)?;
        let records = Records::new(path, &text, "PGSTRAP_SIDECAR")?;
        for line in records.lines() {
            self.record(&line)?;
        }
        Ok(())
    }

    fn record(&mut self, l: &Line) -> Result<()> {
        match l.keyword() {
            "UNITS" => {
                l.count(2)?;
                let dbu = l.int(1, "dbu_per_um")?;
                if let Some((previous, file)) = &self.units {
                    if *previous != dbu {
                        return Err(Error::input(format!(
                            "{}:{}: UNITS {} differs from UNITS {} of {}",
                            l.file, l.number, dbu, previous, file
                        )));
                    }
                }
                self.units = Some((dbu, format!("{}:{}", l.file, l.number)));
            }
            "DESIGN" => {
                l.count(2)?;
                self.design = Some(l.field(1, "name")?.to_string());
            }
            "SUPPLY" => {
                l.count(4)?;
                let net = l.field(1, "net")?.to_string();
                let kind = l.field(2, "POWER|GROUND")?;
                let ground = match kind {
                    "POWER" => false,
                    "GROUND" => true,
                    _ => return Err(l.error(2, "POWER|GROUND", kind)),
                };
                let volts = l.float(3, "volts")?;
                if !self.supplies.iter().any(|s| s.net == net) {
                    self.supplies.push(Supply { net, ground, volts, place: format!("{}:{}", l.file, l.number) });
                }
            }
            "FEED" => {
                l.count(7)?;
                self.feeds.push(Feed {
                    net: l.field(1, "net")?.to_string(),
                    layer: l.field(2, "layer")?.to_string(),
                    rect: Rect::new(l.int(3, "x0")?, l.int(4, "y0")?, l.int(5, "x1")?, l.int(6, "y1")?),
                    file: l.file.to_string(),
                    line: l.number,
                });
            }
            "MODE" => {
                l.count(2)?;
                let mode = l.field(1, "name")?.to_string();
                if !self.modes.contains(&mode) {
                    self.modes.push(mode);
                }
            }
            "CORNER" => {
                l.count(2)?;
                let corner = l.field(1, "name")?.to_string();
                if !self.corners.contains(&corner) {
                    self.corners.push(corner);
                }
            }
            "CURRENT" => {
                l.count(4)?;
                let instance = l.field(1, "instance")?.to_string();
                let mode = l.field(2, "mode")?.to_string();
                let amps = l.float(3, "amps")?;
                let entry = self.currents.entry(instance.clone()).or_insert_with(|| {
                    self.current_order.push(instance.clone());
                    (HashMap::new(), l.file.to_string(), l.number)
                });
                entry.0.insert(mode, amps);
            }
            "SLACK" => {
                l.count(6)?;
                let net = l.field(1, "net")?.to_string();
                l.field(2, "corner")?;
                l.field(3, "mode")?;
                let setup = l.slack(4, "setup_ns")?;
                let hold = l.slack(5, "hold_ns")?;
                self.slacks.entry(net).or_default().push(Slack { setup, hold });
            }
            "NETWORK" => {
                l.count(4)?;
                let net = l.field(1, "net")?.to_string();
                let folder = std::path::Path::new(l.file).parent().unwrap_or(std::path::Path::new(""));
                let path = |k: usize| -> Result<String> { Ok(folder.join(l.field(k, "file")?).to_string_lossy().into_owned()) };
                let files = (path(2)?, path(3)?);
                if let Some(previous) = self.networks.get(&net) {
                    if *previous != files {
                        return Err(Error::input(format!(
                            "{}:{}: net {} has the network {} and {} already",
                            l.file, l.number, net, previous.0, previous.1
                        )));
                    }
                }
                self.networks.insert(net, files);
            }
            "CLOCK_NET" => {
                l.count(3)?;
                let net = l.field(1, "net")?.to_string();
                let mode = l.field(2, "mode")?.to_string();
                self.clock_nets.entry(net).or_default().push(mode);
            }
            "DONT_TOUCH" => {
                if l.fields.len() < 6 {
                    return Err(l.error(l.fields.len(), "reason", "missing"));
                }
                let rect = Rect::new(l.int(1, "x0")?, l.int(2, "y0")?, l.int(3, "x1")?, l.int(4, "y1")?);
                let reason = l.fields[5..].join(" ");
                self.dont_touch.push(DontTouch { rect, reason });
            }
            other => return Err(Error::input(format!("{}:{}: unknown record '{}'", l.file, l.number, other))),
        }
        Ok(())
    }

    pub fn supply(&self, net: &str) -> Option<&Supply> {
        self.supplies.iter().find(|s| s.net == net)
    }

    /// Worst setup or hold slack of a net over every corner and mode, in ns.
    pub fn worst_slack(&self, net: &str) -> Option<f64> {
        self.slacks
            .get(net)
            .map(|list| list.iter().map(|s| s.setup.min(s.hold)).fold(f64::INFINITY, f64::min))
    }
}
