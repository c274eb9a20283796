// =============================================================================
// lib.rs — pgstrap engine modules
// =============================================================================

pub mod check;
pub mod def;
pub mod design;
pub mod engine;
pub mod error;
pub mod geom;
pub mod grid;
pub mod index;
pub mod layout;
pub mod lef;
pub mod lexer;
pub mod liberty;
pub mod network;
pub mod report;
pub mod rules;
pub mod sidecar;
pub mod solve;
pub mod spots;
pub mod tech;
pub mod text;
pub mod candidates;
pub mod changes;
pub mod group;
pub mod legality;
pub mod model;
pub mod select;
