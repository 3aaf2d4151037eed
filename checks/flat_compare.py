#!/usr/bin/env python3
import argparse
import os
import sys

LEVELS = {"top": "grd_top", "u_kernel": "grd_kernel", "u_slice0": "grd_slice", "u_slice1": "grd_slice",
          "u_slice2": "grd_slice", "u_slice3": "grd_slice"}
SKEW_LIMIT = 30.0


def read(path):
    result = {"level": {}}
    if not os.path.exists(path):
        return None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "total":
            result["setup"], result["tns"], result["hold"] = map(float, words[1:4])
        elif words[0] == "level":
            result["level"][(words[1], words[2])] = words[3]
        elif words[0] == "unannotated":
            result["unannotated"] = int(words[1])
        elif words[0] == "skew":
            result["skew"] = float(words[1])
            result["registers"] = int(words[2])
            result["pair"] = " to ".join(words[5:7])
    if "setup" not in result:
        return None
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    print(f"{'corner':6} {'mode':6} {'view':10} {'WNS ps':>9} {'TNS ps':>9} {'hold ps':>9}")
    for corner in args.corners:
        for mode in args.modes:
            results = {}
            for view in ("flat", "grd_top", "grd_kernel", "grd_slice"):
                path = os.path.join(args.dir, f"{view}_{corner}_{mode}.txt")
                results[view] = read(path)
                if results[view] is None:
                    faults.append(f"{path} is missing or unread")
                    continue
                r = results[view]
                print(f"{corner:6} {mode:6} {view:10} {r['setup']:9.1f} {r['tns']:9.1f} {r['hold']:9.1f}")
            for view, r in results.items():
                if r and r.get("unannotated", 1):
                    faults.append(f"{corner} {mode} {view}: {r.get('unannotated', 'unknown')} loaded nets without parasitics")
            flat = results["flat"]
            if flat is None:
                continue
            if flat["setup"] < 0:
                faults.append(f"{corner} {mode}: flat setup slack {flat['setup']:.1f} ps")
            if flat["hold"] < 0:
                faults.append(f"{corner} {mode}: flat hold slack {flat['hold']:.1f} ps")
            for instance, level in LEVELS.items():
                alone = results.get(level)
                own = f"{alone['setup']:.1f} / {alone['hold']:.1f}" if alone else "missing"
                setup = flat["level"].get(("max", instance), "none")
                hold = flat["level"].get(("min", instance), "none")
                print(f"{'':14} {instance:10} flat setup {setup:>7} hold {hold:>7}, {level} alone {own}")
            if "skew" in flat:
                state = "within" if abs(flat["skew"]) < SKEW_LIMIT else "OVER"
                print(f"{'':14} crossing skew {flat['skew']:.1f} ps over {flat['registers']} registers, "
                      f"{state} {SKEW_LIMIT:.0f} ps ({flat['pair']})")
                if state == "OVER":
                    faults.append(f"{corner} {mode}: crossing skew {flat['skew']:.1f} ps, over {SKEW_LIMIT:.0f} ps")
            else:
                faults.append(f"{corner} {mode}: no crossing skew in the flat report")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        print(f"flat timing FAILED with {len(faults)} faults")
        sys.exit(1)
    print("flat timing passed")


if __name__ == "__main__":
    main()
