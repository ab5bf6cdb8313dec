"""Static drop on VDD_SENSOR from the sign-off run's own IR output.

    python3 scripts/check_sensor_drop.py build/signoff/txb

Reads OUT/ir/VDD_SENSOR.voltage.csv, which the sign-off run's ir check
writes (analyze_power_grid at the typical corner, 0.7 V), and holds the worst
drop at an instance on the net to the specification's 2% of the supply. A
missing file, an empty one or a line that can't be read fails.
"""
import csv
import sys
from pathlib import Path

SUPPLY_V = 0.7      # the typical corner's supply, at which the ir check runs
LIMIT_PCT = 2.0


def main(argv):
    if len(argv) != 2:
        print("usage: check_sensor_drop.py SIGNOFF_OUT")
        return 1
    path = Path(argv[1]) / "ir" / "VDD_SENSOR.voltage.csv"
    if not path.is_file():
        print(f"FAIL  sensor-drop  {path} not found: the sign-off run's ir check wrote no output for VDD_SENSOR")
        return 1
    worst = None
    rows = 0
    with open(path) as stream:
        for row in csv.DictReader(stream):
            try:
                volts = float(row["Voltage"])
                instance = row["Instance"].strip()
            except (KeyError, TypeError, ValueError):
                print(f"FAIL  sensor-drop  unreadable line {rows + 2} of {path}: {row}")
                return 1
            rows += 1
            if not instance:
                continue
            drop = SUPPLY_V - volts
            if worst is None or drop > worst[0]:
                worst = (drop, instance)
    if worst is None:
        print(f"FAIL  sensor-drop  no instance voltage in {path} ({rows} lines)")
        return 1
    share = 100.0 * worst[0] / SUPPLY_V
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"{verdict}  sensor-drop  {share:.2f}% ({1e3 * worst[0]:.2f} mV) at {worst[1]} on VDD_SENSOR "
          f"(at most {LIMIT_PCT:g}% of {SUPPLY_V} V), from {path}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
