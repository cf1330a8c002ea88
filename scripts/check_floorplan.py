#!/usr/bin/env python3
"""Holds a placed level to its floorplan and scan targets."""

import json
import math
import sys
from pathlib import Path

STARTING_UTILIZATION = (0.55, 0.57)
LEAST_HALO_UM = 10.0
CHANNEL_UM = 30.0
WEST_STRIP_UTILIZATION = 0.60
TOLERANCE_UM = 0.5
TOP_LAYER = {"rxb_demod": "Metal5", "rxb_top": "TopMetal1"}
PARTITIONS = {"u_demod0": "R0", "u_demod1": "R0", "u_demod2": "MX", "u_demod3": "MX"}
BANK = "RM_IHPSG13_1P_512x32_c2_bm_bist"
QUEUE = "RM_IHPSG13_1P_64x64_c2_bm_bist"
PSDU_STORE = "RM_IHPSG13_1P_256x32_c2_bm_bist"


def side_of(pin, die):
    """The die edge that a pin sits on."""
    x0, y0, x1, y1 = pin["box"]
    gaps = {"west": x0 - die[0], "south": y0 - die[1], "east": die[2] - x1, "north": die[3] - y1}
    return min(gaps, key=gaps.get)


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


def is_port(name, patterns):
    base = name.split("[")[0]
    return any(base == pattern or (pattern.endswith("*") and base.startswith(pattern[:-1])) for pattern in patterns)


class Check:
    def __init__(self, level):
        self.level = level
        self.misses = []

    def hold(self, condition, message):
        if not condition:
            self.misses.append(message)

    def pins_on(self, pins, die, patterns, side):
        chosen = [pin for pin in pins if is_port(pin["name"], patterns)]
        self.hold(chosen, f"no port matches {patterns}")
        for pin in chosen:
            found = side_of(pin, die)
            self.hold(found == side, f"pin {pin['name']} is on the {found} edge, not the {side}")
        return chosen


def check_common(check, placed, floorplan):
    level = check.level
    check.hold(placed["max_routing_layer"] == TOP_LAYER[level],
               f"signal routing stops at {placed['max_routing_layer']}, not {TOP_LAYER[level]}")
    check.hold(floorplan["scan_flops"] == floorplan["flops"],
               f"{floorplan['flops'] - floorplan['scan_flops']} of {floorplan['flops']} flops have no scan twin")
    halo_x, halo_y = floorplan["halo_um"]
    check.hold(min(halo_x, halo_y) >= LEAST_HALO_UM,
               f"the flow's macro halo of {halo_x} x {halo_y} um is below {LEAST_HALO_UM} um")
    for macro in placed["macros"]:
        gaps = macro["gaps"]
        check.hold("overlap" not in gaps, f"{macro['name']} overlaps {gaps.get('overlap')}")
        for side, least in (("west", halo_x), ("east", halo_x), ("south", halo_y), ("north", halo_y)):
            gap = gaps.get(side)
            check.hold(gap is None or gap >= least - TOLERANCE_UM,
                       f"{macro['name']} has a cell {gap} um to its {side}, inside its {least} um keep-out")


def check_partition(check, placed, floorplan):
    low, high = STARTING_UTILIZATION
    starting = floorplan["starting_utilization"]
    check.hold(low <= starting <= high, f"starting utilization {100 * starting:.2f}% is outside {100 * low:.0f} to {100 * high:.0f}%")
    core = placed["core"]
    width, height = core[2] - core[0], core[3] - core[1]
    check.hold(abs(width - height) <= 4.0, f"core is {width:.2f} x {height:.2f} um, not square")

    srams = [macro for macro in placed["macros"] if macro["master"] == PSDU_STORE]
    check.hold(len(srams) == 1, f"{len(srams)} PSDU store SRAMs, not one")
    for sram in srams:
        check.hold(sram["orient"] == "R0", f"{sram['name']} is {sram['orient']}, not R0")
        box = sram["box"]
        check.hold(abs(box[2] - core[2]) <= TOLERANCE_UM and abs(box[3] - core[3]) <= TOLERANCE_UM,
                   f"{sram['name']} at {box} is not flush in the core's north-east corner {core[2:]}")

    die, pins = placed["die"], placed["pins"]
    clocks = check.pins_on(pins, die, ["clk"], "south")
    for pin in clocks:
        x = centre(pin["box"])[0]
        middle = (die[0] + die[2]) / 2
        check.hold(abs(x - middle) <= 0.02 * (die[2] - die[0]), f"clk at x = {x:.1f} um is not at the middle of the south edge ({middle:.1f})")
    signals = [pin for pin in pins if pin["name"] != "clk"]
    for pin in signals:
        found = side_of(pin, die)
        check.hold(found == "north", f"pin {pin['name']} is on the {found} edge, not the north")
    samples = [centre(pin["box"])[0] for pin in signals if is_port(pin["name"], ["smp_*"])]
    others = [centre(pin["box"])[0] for pin in signals if not is_port(pin["name"], ["smp_*"])]
    check.hold(samples and others and max(samples) < min(others), "the sample pins are not at the west end of the north edge")


def check_top(check, placed, floorplan):
    west = floorplan["west_utilization"]
    check.hold(west <= WEST_STRIP_UTILIZATION, f"west strip starts at {100 * west:.1f}%, over {100 * WEST_STRIP_UTILIZATION:.0f}%")
    check.hold(abs(floorplan["channel_um"] - CHANNEL_UM) <= TOLERANCE_UM, f"the flow's channel is {floorplan['channel_um']} um, not {CHANNEL_UM}")
    die = placed["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check.hold(abs(width / height - 1.5) <= 0.02, f"die is {width:.1f} x {height:.1f} um, not 3:2")

    macros = {macro["name"]: macro for macro in placed["macros"]}
    partitions = {}
    for name, orient in PARTITIONS.items():
        found = [macro for key, macro in macros.items() if key == name or key.endswith("/" + name)]
        check.hold(len(found) == 1, f"partition {name} not found")
        if found:
            partitions[name] = found[0]
            check.hold(found[0]["orient"] == orient, f"{name} is {found[0]['orient']}, not {orient}")
    if len(partitions) == 4:
        boxes = {name: macro["box"] for name, macro in partitions.items()}
        channels = {
            "u_demod0 to u_demod1": boxes["u_demod1"][0] - boxes["u_demod0"][2],
            "u_demod3 to u_demod2": boxes["u_demod2"][0] - boxes["u_demod3"][2],
            "u_demod3 to u_demod0": boxes["u_demod0"][1] - boxes["u_demod3"][3],
            "u_demod2 to u_demod1": boxes["u_demod1"][1] - boxes["u_demod2"][3],
        }
        for name, gap in channels.items():
            check.hold(abs(gap - CHANNEL_UM) <= TOLERANCE_UM, f"channel {name} is {gap:.2f} um, not {CHANNEL_UM}")

    banks = sorted((macro for macro in placed["macros"] if macro["master"] == BANK), key=lambda macro: -macro["box"][3])
    check.hold(len(banks) == 4, f"{len(banks)} frame banks, not four")
    check.hold(len({round(centre(bank["box"])[0], 1) for bank in banks}) == 1, "the frame banks are not in one column")
    for bank, orient in zip(banks, ("R0", "MX", "R0", "MX")):
        check.hold(bank["orient"] == orient, f"bank {bank['name']} is {bank['orient']}, not {orient} (north to south: R0, MX, R0, MX)")
    for queue in (macro for macro in placed["macros"] if macro["master"] == QUEUE):
        check.hold(queue["orient"] in ("R90", "MXR90"), f"descriptor queue {queue['name']} is {queue['orient']}, not turned R90")

    pins = placed["pins"]
    check.pins_on(pins, die, ["adc_clk", "adc_rst_n", "adc_data_*", "clk", "rst_n"], "west")
    check.pins_on(pins, die, ["m_axis_*", "s_axil_*", "axil_clk", "axil_rst_n", "irq"], "east")
    tests = check.pins_on(pins, die, ["test_mode", "scan_en", "scan_in", "scan_out", "scan_clk_*", "mbist_*"], "south")
    middle = (die[0] + die[2]) / 2
    for pin in tests:
        if pin["name"].startswith("scan_clk_"):
            x = centre(pin["box"])[0]
            check.hold(abs(x - middle) <= 0.05 * width, f"{pin['name']} at x = {x:.1f} um is not at the middle of the south edge")


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in TOP_LAYER:
        sys.exit("usage: check_floorplan.py rxb_demod|rxb_top PLACE_JSON")
    level, placed_path = sys.argv[1], Path(sys.argv[2])
    floorplan_path = placed_path.with_name("floorplan.json")
    try:
        placed = json.loads(placed_path.read_text())
        floorplan = json.loads(floorplan_path.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL {level}: cannot read the flow's facts: {error}")
    check = Check(level)
    check_common(check, placed, floorplan)
    (check_partition if level == "rxb_demod" else check_top)(check, placed, floorplan)
    measured = "starting utilization" if level == "rxb_demod" else "strips' starting utilization"
    print(f"{level}: {measured} {100 * floorplan['starting_utilization']:.2f}%, placed {100 * placed['utilization']:.2f}%, "
          f"{len(placed['macros'])} macros, {len(placed['pins'])} pins")
    for miss in check.misses:
        print(f"FAIL {level}: {miss}")
    if check.misses:
        sys.exit(1)
    print(f"PASS {level}: floorplan and scan targets met")


if __name__ == "__main__":
    main()
