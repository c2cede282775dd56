# ----------------------------------------------------------------------------
# exact_check.py : self-tests of the bit-exact model
# ----------------------------------------------------------------------------
import argparse
import importlib
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

UNITS = ["acquisition", "replay", "estimator", "equalizer", "cases"]


def plants_of(unit):
    module = importlib.import_module("exact_check_" + unit)
    names = set()
    for name, value in vars(module).items():
        if (name == "PLANTS" or name.endswith("_PLANTS")) and isinstance(value, dict):
            names.update(value)
    return names


def main():
    parser = argparse.ArgumentParser(description="self-tests of the bit-exact model")
    parser.add_argument("--plant", help="planted fault, given to the unit that owns it")
    arguments = parser.parse_args()

    owners = {unit: plants_of(unit) for unit in UNITS}
    if arguments.plant is not None and not any(arguments.plant in names for names in owners.values()):
        print("FAIL  unknown planted fault %s" % arguments.plant)
        return 2

    failed = []
    for unit in UNITS:
        command = [sys.executable, os.path.join(HERE, "exact_check_%s.py" % unit)]
        if arguments.plant in owners[unit]:
            command += ["--plant", arguments.plant]
        print("=== %s" % unit, flush=True)
        result = subprocess.run(command)
        if result.returncode != 0:
            failed.append("%s (exit %d)" % (unit, result.returncode))

    print("%s  exact_check: %d units, %d failed%s" % ("FAIL" if failed else "pass", len(UNITS), len(failed),
                                                    (": " + ", ".join(failed)) if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
