#!/usr/bin/env python3
"""Writes the judged folders of the figures case (tests/cases/figures).

Each folder is a judging cut down to what scripts/figures.tcl reads: mode
full's report.json, the decks' report.json where the case has one, and the
current-density report em_full/em.rpt. Run it from anywhere and commit the
script and its output together.
"""
import json
import os

HERE = os.path.dirname(os.path.abspath(__file__))
OK = {"status": "pass", "items": [{"name": "all", "status": "pass", "text": "0 violations"}]}


def report(checks, verdict="PASS"):
    return {"verdict": verdict, "figures": {"ir_drop_pct": 0.9}, "checks": checks}


def error(text):
    return {"status": "error", "items": [{"name": "rules", "status": "error", "text": text}]}


CASES = {
    # Every check passed and every report is there
    "clean": {"full": report({"routing": OK, "frozen": OK}),
              "decks": report({"drc": OK, "lvs": OK}), "em": True},
    # The router's checker was killed for memory
    "routing_killed": {"full": report({"routing": error("openroad exited with -9: [INFO DRT-0177] "
                                                        "GCELLGRID Y 0 DO 136 STEP 6614 ;"),
                                       "frozen": OK}, "FAIL"),
                       "decks": report({"drc": OK, "lvs": OK}), "em": True},
    # A result that is the start's layout itself: nothing to compare
    "frozen_self": {"full": report({"routing": OK,
                                    "frozen": error("frozen.start is the final layout itself")}, "FAIL"),
                    "em": True},
    # The frozen check could not read its start
    "frozen_other": {"full": report({"routing": OK,
                                     "frozen": error("openroad exited with 1: cannot read the start")}, "FAIL"),
                     "em": True},
    # An error with no item says nothing about why
    "frozen_no_items": {"full": report({"routing": OK, "frozen": {"status": "error"}}, "FAIL"), "em": True},
    # LVS did not run
    "lvs_error": {"full": report({"routing": OK}),
                  "decks": report({"drc": OK, "lvs": error("magic did not start")}, "FAIL"), "em": True},
    # No current-density report
    "no_em": {"full": report({"routing": OK})},
    # A judged figure that misses its bar is reported, not counted as missing
    "fail_only": {"full": report({"ir": {"status": "fail", "items": [
        {"name": "drop/VDD", "status": "fail", "text": "0.64 % (at most 0.6)"}]}}, "FAIL"), "em": True},
}

for name, case in CASES.items():
    for run in ("full", "decks"):
        if run in case:
            os.makedirs(os.path.join(HERE, name, run), exist_ok=True)
            with open(os.path.join(HERE, name, run, "report.json"), "w") as stream:
                json.dump(case[run], stream, indent=1)
                stream.write("\n")
    if case.get("em"):
        os.makedirs(os.path.join(HERE, name, "em_full"), exist_ok=True)
        with open(os.path.join(HERE, name, "em_full", "em.rpt"), "w") as stream:
            stream.write("Violations (0)\nRESULT PASS 0 violations\n")
