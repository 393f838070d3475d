#!/usr/bin/env python3
# Starting utilization and aspect ratio

import argparse
import glob
import os
import sys

import check_floorplan


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description="Hold the floorplan to the outline targets.")
    parser.add_argument("floorplan", help="DEF of the floorplan, as global placement starts from it")
    parser.add_argument("--settings", default=os.path.join(root, "flow", "config.mk"))
    arguments = parser.parse_args()

    # Read the views as the floorplan check does
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = check_floorplan.read_lef(sorted(glob.glob(os.path.join(platform, "asap7_tech_*.lef")))
                                       + sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
                                       + sorted(glob.glob(os.path.join(platform, "fakeram*.lef"))))
    settings = check_floorplan.read_settings(arguments.settings)

    # Measure the core that the rows span
    print(f"check outline: reading {arguments.floorplan}")
    floorplan = check_floorplan.read_def(arguments.floorplan)
    core = check_floorplan.core_box(floorplan, masters, settings, "floorplan")
    if core:
        check_floorplan.check_outline(floorplan, masters, core)

    failures = check_floorplan.failures
    if failures or not core:
        print(f"check outline: FAIL, {len(failures)} checks missed: {', '.join(failures)}")
        return 1
    print("check outline: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
