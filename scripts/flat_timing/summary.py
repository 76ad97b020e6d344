#!/usr/bin/env python3
# ==========================================================================
# summary.py : one line per mode and corner of the flat timing
# ==========================================================================

import argparse
import sys
from pathlib import Path

COLUMNS = [
    ("mode", "mode", "{:<5}"),
    ("corner", "corner", "{:<6}"),
    ("setup_wns", "WNS", "{:>8}"),
    ("setup_tns", "TNS", "{:>9}"),
    ("setup_failing", "failing", "{:>7}"),
    ("hold_wns", "hold", "{:>7}"),
    ("hold_tns", "hold TNS", "{:>8}"),
    ("hold_failing", "failing", "{:>7}"),
    ("sram_read_setup", "read", "{:>7}"),
    ("sram_read_hold", "read hold", "{:>9}"),
    ("sram_data_setup", "write", "{:>7}"),
    ("sram_data_hold", "write hold", "{:>10}"),
    ("sram_address_setup", "address", "{:>7}"),
    ("sram_address_hold", "addr hold", "{:>9}"),
    ("sram_control_hold", "ctrl hold", "{:>9}"),
    ("unannotated", "no RC", "{:>5}"),
]


def main():
    parser = argparse.ArgumentParser(description="Flat timing summary and verdict")
    parser.add_argument("results", nargs="+", type=Path, help="result.txt of each session")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rows, misses, missing = [], [], []
    for path in args.results:
        if not path.is_file() or path.stat().st_size == 0:
            missing.append(str(path))
            continue
        figures = dict(field.split("=", 1) for field in path.read_text().split())
        rows.append(figures)
        name = f"{figures.get('mode')} {figures.get('corner')}"
        for key in ("setup_wns", "hold_wns"):
            if float(figures[key]) < 0:
                count = figures[key.replace("wns", "failing")]
                misses.append(f"{name}: {key.split('_')[0]} {figures[key]} ps at {count} endpoints")
        for key, value in figures.items():
            if key.startswith("sram_") and value == "none":
                misses.append(f"{name}: no path for {key}")

    lines = ["Flat timing of wds_top with every partition copy, slack in ps",
             "(read: SRAM clock to the partition's capture register; write, address and control:",
             "into the SRAM pins; no RC: drivers of loaded nets without parasitics)", ""]
    lines.append("  ".join(fmt.format(title) for _, title, fmt in COLUMNS))
    for figures in rows:
        lines.append("  ".join(fmt.format(figures.get(key, "-")) for key, _, fmt in COLUMNS))
    lines.append("")
    lines += [f"MISSING {path}" for path in missing]
    lines += [f"FAIL {miss}" for miss in misses]
    if not missing and not misses:
        lines.append(f"PASS every mode and corner ({len(rows)} sessions)")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(2 if missing else 1 if misses else 0)


if __name__ == "__main__":
    main()
