// =============================================================================
// main.rs — pgstrap command line
// =============================================================================

use pgstrap::design::Inputs;
use pgstrap::engine::{run_check, Options};
use pgstrap::error::Error;

const USAGE: &str = "usage:
  pgstrap check --lef FILE... --def FILE --sidecar FILE... [--liberty FILE...]
                [--rules FILE] [--drop-limit-pct PCT] --report FILE
  pgstrap fix   --lef FILE... --def FILE --sidecar FILE... [--liberty FILE...]
                [--rules FILE] [--drop-limit-pct PCT] [--replay FILE]
                [--withdraw-only] [--without-timing] [--time-limit SECONDS]
                --changes FILE --report FILE";

fn parse(args: &[String]) -> Result<(String, Options), Error> {
    let usage = |m: String| Error::Usage(m);
    let command = args.first().ok_or_else(|| usage("no subcommand given".into()))?.clone();
    if command != "check" && command != "fix" {
        return Err(usage(format!("unknown subcommand '{command}'")));
    }
    let fix = command == "fix";
    let mut lef = Vec::new();
    let mut def = None;
    let mut sidecar = Vec::new();
    let mut liberty = Vec::new();
    let mut rules = None;
    let mut drop_limit = None;
    let mut report = None;
    let mut changes = None;
    let mut replay = None;
    let mut withdraw_only = false;
    let mut without_timing = false;

    let mut i = 1;
    while i < args.len() {
        let flag = args[i].as_str();
        let mut values = Vec::new();
        let mut j = i + 1;
        while j < args.len() && !args[j].starts_with("--") {
            values.push(args[j].clone());
            j += 1;
        }
        let single = |values: &Vec<String>| -> Result<String, Error> {
            if values.len() != 1 {
                return Err(Error::Usage(format!("{flag} takes exactly one value")));
            }
            Ok(values[0].clone())
        };
        let several = |values: &Vec<String>| -> Result<Vec<String>, Error> {
            if values.is_empty() {
                return Err(Error::Usage(format!("{flag} needs at least one file")));
            }
            Ok(values.clone())
        };
        match flag {
            "--lef" => lef.extend(several(&values)?),
            "--def" => def = Some(single(&values)?),
            "--sidecar" => sidecar.extend(several(&values)?),
            "--liberty" => liberty.extend(several(&values)?),
            "--rules" => rules = Some(single(&values)?),
            "--drop-limit-pct" => {
                let v = single(&values)?;
                let pct: f64 = v.parse().map_err(|_| usage(format!("--drop-limit-pct: '{v}' is not a number")))?;
                if !(pct > 0.0 && pct <= 100.0) {
                    return Err(usage(format!("--drop-limit-pct: {v} must lie in (0, 100]")));
                }
                drop_limit = Some(pct);
            }
            "--report" => report = Some(single(&values)?),
            "--changes" if fix => changes = Some(single(&values)?),
            "--replay" if fix => replay = Some(single(&values)?),
            "--withdraw-only" if fix => {
                if !values.is_empty() {
                    return Err(usage("--withdraw-only takes no value".into()));
                }
                withdraw_only = true;
            }
            "--time-limit" if fix => {
                let v = single(&values)?;
                let seconds: f64 = v.parse().map_err(|_| usage(format!("--time-limit: '{v}' is not a number")))?;
                if !(seconds > 0.0 && seconds.is_finite()) {
                    return Err(usage(format!("--time-limit: {v} must be a positive number of seconds")));
                }
                pgstrap::engine::set_time_limit(seconds);
            }
            "--without-timing" if fix => {
                if !values.is_empty() {
                    return Err(usage("--without-timing takes no value".into()));
                }
                without_timing = true;
            }
            _ => return Err(usage(format!("unknown option '{flag}' for {command}"))),
        }
        i = j;
    }

    if lef.is_empty() {
        return Err(usage("--lef is required".into()));
    }
    let def = def.ok_or_else(|| usage("--def is required".into()))?;
    if sidecar.is_empty() {
        return Err(usage("--sidecar is required".into()));
    }
    let report = report.ok_or_else(|| usage("--report is required".into()))?;
    if fix && changes.is_none() {
        return Err(usage("--changes is required".into()));
    }
    if withdraw_only && replay.is_none() {
        return Err(usage("--withdraw-only needs --replay".into()));
    }
    let inputs = Inputs { lef, def, sidecar, liberty, rules, drop_limit_pct: drop_limit };
    Ok((command, Options { inputs, report, changes, replay, withdraw_only, without_timing }))
}

fn main() {
    // four threads unless PGSTRAP_THREADS says otherwise, so a run shares the machine
    let threads = std::env::var("PGSTRAP_THREADS").ok().and_then(|v| v.parse::<usize>().ok()).unwrap_or(4).max(1);
    let _ = rayon::ThreadPoolBuilder::new().num_threads(threads).build_global();

    let args: Vec<String> = std::env::args().skip(1).collect();
    let (command, options) = match parse(&args) {
        Ok(parsed) => parsed,
        Err(e) => {
            eprintln!("pgstrap: {e}\n{USAGE}");
            std::process::exit(e.exit_code());
        }
    };
    let result = match command.as_str() {
        "check" => run_check(&options),
        _ => pgstrap::select::run_fix(&options),
    };
    if let Err(e) = result {
        eprintln!("pgstrap: {e}");
        std::process::exit(e.exit_code());
    }
}
