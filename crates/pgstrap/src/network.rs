// =============================================================================
// network.rs — openroad's power-grid network of one supply net
// =============================================================================

use std::collections::HashMap;

use crate::error::{Error, Result};

#[derive(Debug, Clone, Copy, PartialEq, Eq)]
pub enum NodeKind {
    Grid,
    Terminal,
    Source,
}

#[derive(Debug, Clone)]
pub struct NetworkNode {
    pub kind: NodeKind,
    pub layer: String,
    pub x: i64,
    pub y: i64,
    /// file and line where the node first appears
    pub place: String,
}

#[derive(Debug, Clone)]
pub struct Terminal {
    pub instance: String,
    pub pin: String,
    pub node: u32,
    pub place: String,
}

#[derive(Debug, Default, Clone)]
pub struct Network {
    pub net: String,
    pub nodes: Vec<NetworkNode>,
    pub resistors: Vec<(u32, u32, f64)>,
    /// nodes that the analysis holds at the supply voltage
    pub sources: Vec<u32>,
    pub terminals: Vec<Terminal>,
}

fn parse_node(name: &str) -> Option<NetworkNode> {
    let mut parts = name.rsplitn(3, '_');
    let y: i64 = parts.next()?.parse().ok()?;
    let x: i64 = parts.next()?.parse().ok()?;
    let head = parts.next()?;
    let (kind, layer) = if let Some(layer) = head.strip_prefix("ITermNode_") {
        (NodeKind::Terminal, layer)
    } else if let Some(layer) = head.strip_prefix("BPinNode_") {
        (NodeKind::Source, layer)
    } else if let Some(layer) = head.strip_prefix("Node_") {
        (NodeKind::Grid, layer)
    } else {
        return None;
    };
    Some(NetworkNode { kind, layer: layer.to_string(), x, y, place: String::new() })
}

impl Network {
    /// Reads the resistor list that openroad's write_pg_spice gives, and the terminals of the
    /// export, which name each instance terminal's node.
    pub fn read(net: &str, network_path: &str, terminals_path: &str) -> Result<Network> {
        let mut network = Network { net: net.to_string(), ..Default::default() };
        let mut index: HashMap<String, u32> = HashMap::new();
        let mut node_of = |name: &str, network: &mut Network, place: &str| -> Result<u32> {
            if let Some(i) = index.get(name) {
                return Ok(*i);
            }
            let mut node = parse_node(name)
                .ok_or_else(|| Error::input(format!("{place}: node name '{name}' is not LAYER_X_Y of a grid, terminal or source node")))?;
            node.place = place.to_string();
            network.nodes.push(node);
            let i = (network.nodes.len() - 1) as u32;
            index.insert(name.to_string(), i);
            Ok(i)
        };

        // resistors, sinks and sources; the sinks are the analysis's own and are not used
        let text = crate::error::read_file(network_path)?;
        let mut ended = false;
        for (number, line) in text.lines().enumerate() {
            let line = line.trim();
            if line.is_empty() || line.starts_with('*') {
                continue;
            }
            let place = format!("{}:{}", network_path, number + 1);
            if ended {
                return Err(Error::input(format!("{place}: '{line}' after .END")));
            }
            let fields: Vec<&str> = line.split_whitespace().collect();
            let head = fields[0].to_ascii_uppercase();
            if head == ".END" {
                ended = true;
                continue;
            }
            if head.starts_with('.') {
                continue;
            }
            match head.chars().next() {
                Some('R') if fields.len() == 4 => {
                    let value = fields[3].strip_prefix("R=").unwrap_or(fields[3]);
                    let ohms: f64 = value
                        .parse()
                        .ok()
                        .filter(|v: &f64| v.is_finite() && *v >= 0.0)
                        .ok_or_else(|| Error::input(format!("{place}: resistance '{}' is not a number of ohms", fields[3])))?;
                    let a = node_of(fields[1], &mut network, &place)?;
                    let b = node_of(fields[2], &mut network, &place)?;
                    if a != b {
                        network.resistors.push((a, b, ohms));
                    }
                }
                Some('I') if fields.len() == 5 && fields[3].eq_ignore_ascii_case("DC") => {}
                Some('V') if fields.len() == 5 && fields[2] == "0" && fields[3].eq_ignore_ascii_case("DC") => {
                    let node = node_of(fields[1], &mut network, &place)?;
                    network.sources.push(node);
                }
                _ => return Err(Error::input(format!("{place}: expected a resistor, sink, source or dot line, found '{line}'"))),
            }
        }
        if !ended {
            return Err(Error::input(format!(
                "{network_path}: no .END line, so the network of {net} was not written whole"
            )));
        }
        if network.resistors.is_empty() {
            return Err(Error::input(format!("{network_path}: no resistor of net {net}")));
        }
        if network.sources.is_empty() {
            return Err(Error::input(format!("{network_path}: net {net} has no source")));
        }

        // terminals
        drop(node_of);
        let text = crate::error::read_file(terminals_path)?;
        let mut header = false;
        for (number, line) in text.lines().enumerate() {
            let place = format!("{}:{}", terminals_path, number + 1);
            let fields: Vec<&str> = line.split('#').next().unwrap_or("").split_whitespace().collect();
            if fields.is_empty() {
                continue;
            }
            if !header {
                if fields != ["PGSTRAP_TERMINALS", "1"] {
                    return Err(Error::input(format!("{place}: the first record must be 'PGSTRAP_TERMINALS 1'")));
                }
                header = true;
                continue;
            }
            match fields[0] {
                "NET" if fields.len() == 2 => {
                    if fields[1] != net {
                        return Err(Error::input(format!("{place}: terminals of net {}, where net {net} is read", fields[1])));
                    }
                }
                "TERMINAL" if fields.len() == 4 => {
                    let node = *index.get(fields[3]).ok_or_else(|| {
                        Error::input(format!("{place}: terminal node {} is not a node of {network_path}", fields[3]))
                    })?;
                    network.terminals.push(Terminal { instance: fields[1].to_string(), pin: fields[2].to_string(), node, place });
                }
                _ => return Err(Error::input(format!("{place}: malformed record '{}'", line.trim()))),
            }
        }
        if !header {
            return Err(Error::input(format!("{terminals_path}: empty, with no 'PGSTRAP_TERMINALS 1' line")));
        }
        Ok(network)
    }
}

#[cfg(test)]
mod tests {
    use super::*;

    #[test]
    fn node_names() {
        let n = parse_node("Node_TopMetal1_1505_-257040").unwrap();
        assert_eq!((n.kind, n.layer.as_str(), n.x, n.y), (NodeKind::Grid, "TopMetal1", 1505, -257040));
        assert_eq!(parse_node("ITermNode_Metal1_1_2").unwrap().kind, NodeKind::Terminal);
        assert_eq!(parse_node("BPinNode_TopMetal1_1_2").unwrap().kind, NodeKind::Source);
        assert!(parse_node("Other_Metal1_1_2").is_none());
        assert!(parse_node("Node_Metal1_x_2").is_none());
    }
}
