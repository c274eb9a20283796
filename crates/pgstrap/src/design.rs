// =============================================================================
// design.rs — all inputs of a run, read and cross-checked
// =============================================================================

use std::collections::HashMap;

use crate::def::Def;
use crate::error::{Error, Result};
use crate::layout::Layout;
use crate::lef::Lef;
use crate::liberty::Liberty;
use crate::network::Network;
use crate::rules::Rules;
use crate::sidecar::Sidecar;
use crate::tech::Tech;

pub struct Inputs {
    pub lef: Vec<String>,
    pub def: String,
    pub sidecar: Vec<String>,
    pub liberty: Vec<String>,
    pub rules: Option<String>,
    pub drop_limit_pct: Option<f64>,
}

pub struct Design {
    pub tech: Tech,
    pub def: Def,
    pub layout: Layout,
    pub sidecar: Sidecar,
    pub liberty: Liberty,
    pub rules: Rules,
    pub modes: Vec<String>,
    /// per component, amps in each mode (same order as `modes`)
    pub currents: Vec<Vec<f64>>,
    pub drop_limit_pct: f64,
    pub site_width: i64,
    pub times: Vec<(String, f64)>,
    /// openroad's network of each supply net that the export gave one
    pub networks: HashMap<String, Network>,
}

impl Design {
    pub fn load(inputs: &Inputs) -> Result<Design> {
        let start = std::time::Instant::now();
        let rules = match &inputs.rules {
            Some(path) => Rules::read(path)?,
            None => Rules::default(),
        };

        let mut lef = Lef::default();
        for path in &inputs.lef {
            lef.read(path)?;
        }
        let lef_dbu = lef.database_microns.unwrap_or(1000.0);

        // DEF units are needed before the technology is scaled, so read them from the header first
        let dbu = peek_def_units(&inputs.def)?;
        if lef_dbu > 0.0 && (dbu as f64) > lef_dbu {
            return Err(Error::input(format!(
                "{}: UNITS DISTANCE MICRONS {} exceeds the LEF DATABASE MICRONS {}",
                inputs.def, dbu, lef_dbu
            )));
        }
        let tech = Tech::new(lef, dbu, rules.em_derate)?;
        let def = Def::read(&inputs.def, &tech)?;

        let mut sidecar = Sidecar::default();
        for path in &inputs.sidecar {
            sidecar.read(path)?;
        }
        let mut liberty = Liberty::default();
        for path in &inputs.liberty {
            liberty.read(path)?;
        }
        let mut networks = HashMap::new();
        for (net, (network, terminals)) in &sidecar.networks {
            networks.insert(net.clone(), Network::read(net, network, terminals)?);
        }
        let parse_time = start.elapsed().as_secs_f64();

        let layout = Layout::build(&tech, &def)?;
        let drop_limit_pct = inputs.drop_limit_pct.unwrap_or(rules.drop_limit_pct);
        let site_width = def
            .rows
            .first()
            .and_then(|r| tech.lef.sites.get(&r.site))
            .map(|s| tech.to_dbu(s.0))
            .unwrap_or(tech.to_dbu(0.48));

        let mut design = Design {
            tech,
            def,
            layout,
            sidecar,
            liberty,
            rules,
            modes: Vec::new(),
            currents: Vec::new(),
            drop_limit_pct,
            site_width,
            times: vec![("parse".into(), parse_time)],
            networks,
        };
        design.check_sidecar(inputs)?;
        design.times.push(("index".into(), start.elapsed().as_secs_f64() - parse_time));
        Ok(design)
    }

    fn check_sidecar(&mut self, inputs: &Inputs) -> Result<()> {
        let sc = &self.sidecar;
        let first = inputs.sidecar.first().cloned().unwrap_or_default();
        match &sc.units {
            Some((dbu, place)) if *dbu != self.def.dbu => {
                return Err(Error::input(format!(
                    "{place}: sidecar UNITS {} differs from the DEF's UNITS DISTANCE MICRONS {} ({})",
                    dbu, self.def.dbu, self.def.file
                )))
            }
            Some(_) => {}
            None => return Err(Error::input(format!("{first}: no UNITS record"))),
        }
        if sc.modes.is_empty() {
            return Err(Error::input(format!("{first}: no MODE record")));
        }
        for net in sc.networks.keys() {
            if sc.supply(net).is_none() {
                return Err(Error::input(format!("{first}: NETWORK names {net}, which has no SUPPLY record")));
            }
        }
        if !sc.networks.is_empty() && sc.supplies.iter().any(|s| !sc.networks.contains_key(&s.net)) {
            return Err(Error::input(format!("{first}: some supply nets have a NETWORK record and others none")));
        }

        // feeds and supplies against the DEF
        for f in &sc.feeds {
            if sc.supply(&f.net).is_none() {
                return Err(Error::input(format!("{}:{}: net {} of FEED is not a supply net", f.file, f.line, f.net)));
            }
            if self.tech.layer_id(&f.layer).is_none() {
                return Err(Error::input(format!("{}:{}: layer {} of FEED unknown", f.file, f.line, f.layer)));
            }
        }
        for s in &sc.supplies {
            if !self.def.special_nets.iter().any(|n| n.name == s.net) && !self.def.nets.iter().any(|n| n.name == s.net) {
                return Err(Error::input(format!("{}: SUPPLY net {} is not a net of the DEF", s.place, s.net)));
            }
            if !sc.feeds.iter().any(|f| f.net == s.net) {
                return Err(Error::input(format!("{}: SUPPLY {} has no FEED", s.place, s.net)));
            }
        }
        for n in &self.def.special_nets {
            let power = n.usage == "POWER" || n.usage == "GROUND";
            if power && sc.supply(&n.name).is_none() {
                return Err(Error::input(format!(
                    "{}:{}: supply net {} has no SUPPLY record in the sidecar",
                    self.def.file, n.line, n.name
                )));
            }
        }

        // currents
        let modes = sc.modes.clone();
        let mut currents = vec![vec![0.0; modes.len()]; self.def.components.len()];
        for name in &sc.current_order {
            let (by_mode, file, line) = &sc.currents[name];
            let ci = match self.def.component_index.get(name) {
                Some(ci) => *ci,
                None => return Err(Error::input(format!("{file}:{line}: instance {name} is missing from the DEF"))),
            };
            if !self.def.components[ci].placed {
                return Err(Error::input(format!("{file}:{line}: instance {name} is not placed")));
            }
            let any = by_mode.values().any(|a| *a != 0.0);
            for (mi, mode) in modes.iter().enumerate() {
                match by_mode.get(mode) {
                    Some(a) => currents[ci][mi] = *a,
                    None if any => {
                        return Err(Error::input(format!(
                            "{file}:{line}: instance {name} has no CURRENT record in mode {mode}"
                        )))
                    }
                    None => {}
                }
            }
            for mode in by_mode.keys() {
                if !modes.contains(mode) {
                    return Err(Error::input(format!("{file}:{line}: mode {mode} of instance {name} has no MODE record")));
                }
            }
        }
        self.modes = modes;
        self.currents = currents;
        Ok(())
    }

    pub fn supply_nets(&self) -> Vec<(u32, String, bool, f64)> {
        self.sidecar
            .supplies
            .iter()
            .map(|s| (self.layout.net_ids[&s.net], s.net.clone(), s.ground, s.volts))
            .collect()
    }

    pub fn components_by_name(&self) -> &HashMap<String, usize> {
        &self.def.component_index
    }
}

fn peek_def_units(path: &str) -> Result<i64> {
    use std::io::{BufRead, BufReader};
    let file = std::fs::File::open(path).map_err(|e| Error::input(format!("{path}: cannot read file ({e})")))?;
    for (i, line) in BufReader::new(file).lines().enumerate() {
        let line = line.map_err(|e| Error::input(format!("{path}: cannot read file ({e})")))?;
        let fields: Vec<&str> = line.split_whitespace().collect();
        if fields.len() >= 4 && fields[0] == "UNITS" && fields[1] == "DISTANCE" && fields[2] == "MICRONS" {
            return fields[3]
                .parse::<i64>()
                .map_err(|_| Error::at(path, i + 1, format!("UNITS DISTANCE MICRONS '{}' is not an integer", fields[3])));
        }
        if fields.first() == Some(&"COMPONENTS") || i > 10000 {
            break;
        }
    }
    Err(Error::input(format!("{path}: UNITS DISTANCE MICRONS missing")))
}
