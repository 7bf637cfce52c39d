#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py
# Holds a placed level to its floorplan and scan targets
# =============================================================================
#
# Reads the JSON that flow/scripts/report.tcl writes from a placed database.
# A field that is missing fails the check, as does any rule that can't run.

import argparse
import fnmatch
import json
import sys

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# -----------------------------------------------------------------------------
# Targets by level
# -----------------------------------------------------------------------------
TARGETS = {
    "tsb_part": {
        "utilization_pct": 31.3,
        "utilization_tolerance_pct": 1.0,
        "max_aspect": 1.2,
        "max_routing_layer": "M5",
        "max_supply_layer": "M5",
        "min_halo_um": 1.0,
        "min_channel_um": 5.0,
        "pin_edges": [
            ("bc_*", "west"),
            ("lsu_urgent*", "west"),
            ("lsu_req_*", "east"),
            ("lsu_rsp_*", "east"),
        ],
        "channel_macros": ["fakeram7_128x64"],
        "chains": 8,
        "max_chain_flops": 800,
    },
    "tsb_top": {
        "max_aspect": None,
        "max_routing_layer": "M7",
        "max_supply_layer": "M9",
        "min_halo_um": 1.0,
        "min_channel_um": 5.0,
        "pin_edges": [
            ("ret_*", "north"),
            ("pass_in_*", "north"),
            ("pass_out_*", "south"),
            ("lsu_*", "east"),
            ("seq_*", "west"),
            ("bar_*", "west"),
        ],
        "channel_macros": [],
        "chains": 12,
        "max_chain_flops": 800,
    },
}


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def rule(self, name, ok, detail):
        (self.passes if ok else self.failures).append(f"{name}: {detail}")


def field(report, key):
    if key not in report:
        raise KeyError(key)
    return report[key]


def layer_index(name):
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 0


def check_outline(check, report, targets):
    die = field(report, "die")
    width = die[2] - die[0]
    height = die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    limit = targets["max_aspect"]
    if limit is not None:
        check.rule("aspect", aspect <= limit, f"{width:.1f} x {height:.1f} um, {aspect:.3f} (at most {limit})")

    if "utilization_pct" in targets:
        measured = field(report, "floorplan_utilization_pct")
        goal = targets["utilization_pct"]
        tolerance = targets["utilization_tolerance_pct"]
        check.rule("utilization", abs(measured - goal) <= tolerance,
                   f"{measured:.1f}% of the free core at the floorplan (target {goal} +/- {tolerance})")
    check.rule("placed utilization", True, f"{field(report, 'placed_utilization_pct'):.1f}% after placement")


def check_pins(check, report, targets):
    pins = field(report, "pins")
    max_layer = targets["max_routing_layer"]
    misplaced = []
    for pin in pins:
        if pin["type"] in ("POWER", "GROUND"):
            continue
        if pin["edge"] in ("inside", "none"):
            misplaced.append(f"{pin['name']} not on an edge")
        if layer_index(pin["layer"]) > layer_index(max_layer):
            misplaced.append(f"{pin['name']} on {pin['layer']}")
        for pattern, edge in targets["pin_edges"]:
            if fnmatch.fnmatchcase(pin["name"], pattern):
                if pin["edge"] != edge:
                    misplaced.append(f"{pin['name']} on the {pin['edge']} edge, not {edge}")
                break
    for pattern, edge in targets["pin_edges"]:
        if not any(fnmatch.fnmatchcase(pin["name"], pattern) for pin in pins):
            misplaced.append(f"no port matches {pattern}")
    signal_pins = sum(1 for pin in pins if pin["type"] not in ("POWER", "GROUND"))
    check.rule("pin edges", not misplaced,
               "; ".join(misplaced[:10]) if misplaced else f"{signal_pins} signal pins on their edges up to {max_layer}")


def check_macros(check, report, targets):
    macros = field(report, "macros")
    settings = field(report, "settings")
    core = field(report, "core")
    halo = field(settings, "macro_halo_um")
    check.rule("halo setting", halo >= targets["min_halo_um"], f"{halo} um (at least {targets['min_halo_um']})")

    problems = []
    for macro in macros:
        box = macro["box"]
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] or box[3] > core[3]:
            problems.append(f"{macro['name']} outside the core")
        if macro["nearest_cell_um"] < halo - 0.001:
            problems.append(f"{macro['name']} has a cell {macro['nearest_cell_um']} um away")
    check.rule("keep-outs", not problems, "; ".join(problems[:10]) if problems else f"{len(macros)} macros clear by {halo} um")

    # Pins face a channel: the nearest macro on the pin side, level with this
    # one, stands a channel away and has its pins facing back.
    problems = []
    checked = 0
    for macro in macros:
        if macro["master"] not in targets["channel_macros"]:
            continue
        checked += 1
        box = macro["box"]
        facing = None
        gap = None
        for other in macros:
            if other is macro or not overlap(box[1], box[3], other["box"][1], other["box"][3]):
                continue
            if macro["pin_side"] == "east" and other["box"][0] >= box[2] - 0.001:
                distance = other["box"][0] - box[2]
            elif macro["pin_side"] == "west" and other["box"][2] <= box[0] + 0.001:
                distance = box[0] - other["box"][2]
            else:
                continue
            if gap is None or distance < gap:
                facing, gap = other, distance
        if facing is None:
            problems.append(f"{macro['name']} has no macro across its pins")
        elif gap < targets["min_channel_um"]:
            problems.append(f"{macro['name']} pins face {facing['name']} at {gap:.2f} um")
        elif facing["pin_side"] == macro["pin_side"]:
            problems.append(f"{macro['name']} and {facing['name']} face the same way")
    if targets["channel_macros"]:
        check.rule("macro orientation", not problems and checked > 0,
                   "; ".join(problems[:10]) if problems else f"{checked} macros with pins facing their channel")


def check_layers(check, report, targets):
    settings = field(report, "settings")
    max_layer = targets["max_routing_layer"]
    configured = field(settings, "max_routing_layer")
    check.rule("signal layers", layer_index(configured) <= layer_index(max_layer),
               f"routing up to {configured} (at most {max_layer})")
    supply = field(report, "supply_layers")
    highest = max(supply, key=layer_index) if supply else None
    check.rule("supply layers", highest is not None and layer_index(highest) <= layer_index(targets["max_supply_layer"]),
               f"grid on {', '.join(supply) or 'nothing'} (at most {targets['max_supply_layer']})")
    pin_layers = field(settings, "pdn_pin_layers")
    check.rule("supply pins", pin_layers == targets["max_supply_layer"], f"on {pin_layers}")


def check_chains(check, report, targets):
    chains = field(report, "chains")
    scan_flops = field(report, "scan_flops")
    stitched = [chain for chain in chains if chain["scan_out"] != "none" and chain["flops"] > 0]
    longest = max((chain["flops"] for chain in stitched), default=0)
    in_chains = sum(chain["flops"] for chain in stitched)
    check.rule("chain count", len(stitched) == targets["chains"],
               f"{len(stitched)} stitched of {len(chains)} scan inputs (target {targets['chains']})")
    check.rule("chain length", stitched and longest <= targets["max_chain_flops"],
               f"longest {longest} flops (at most {targets['max_chain_flops']})")
    check.rule("flops in chains", in_chains == scan_flops and scan_flops > 0,
               f"{in_chains} of {scan_flops} scan flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--skip", action="append", default=[], choices=["chains"],
                        help="leave a group out; it is printed as not checked")
    args = parser.parse_args()

    check = Check()
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        design = field(report, "design")
        if design not in TARGETS:
            raise KeyError(f"targets for {design}")
        targets = TARGETS[design]
        check_outline(check, report, targets)
        check_pins(check, report, targets)
        check_macros(check, report, targets)
        check_layers(check, report, targets)
        if "chains" in args.skip:
            print("check_floorplan: NOT CHECKED chains (left out by --skip)")
        else:
            check_chains(check, report, targets)
    except (OSError, ValueError) as error:
        check.rule("report", False, f"can't be read: {error}")
    except KeyError as error:
        check.rule("report", False, f"missing field {error}")
    except (TypeError, IndexError) as error:
        check.rule("report", False, f"malformed: {error}")

    for line in check.passes:
        print(f"check_floorplan: pass {line}")
    for line in check.failures:
        print(f"check_floorplan: FAIL {line}")
    if check.failures or not check.passes:
        print(f"check_floorplan: FAIL, {len(check.failures)} of {len(check.failures) + len(check.passes)} rules")
        sys.exit(1)
    print(f"check_floorplan: PASS, {len(check.passes)} rules")


if __name__ == "__main__":
    main()
