# Block facts for make

import json
import os
import sys
import tomllib

LEVELS = {"low": 0, "high": 1}


def fail(message):
    print(f"design: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: python3 flow/lib/design.py SIGNOFF_CONFIG")
    config_path = sys.argv[1]

    # Find the design description that the sign-off configuration names
    try:
        with open(config_path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"can't read {config_path}: {error}")
    if "design" not in config:
        fail(f"{config_path} names no design description")
    path = config["design"]
    try:
        with open(path) as handle:
            description = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        fail(f"can't read {path}: {error}")

    # Collect top, memories, clock ports and resets with their asserted level
    facts = [f"description:{path}"]
    try:
        facts.append(f"top:{description['top']}")
        facts += [f"macro:{name}" for name in description.get("macros", [])]
        facts += [f"clock:{clock['port']}" for clock in description["clocks"]]
        for reset in [description["reset"]] + description.get("more_resets", []):
            if reset["active"] not in LEVELS:
                fail(f"reset {reset['port']} in {path} is active '{reset['active']}', not low or high")
            facts.append(f"reset:{reset['port']}")
            facts.append(f"asserted:{reset['port']}={LEVELS[reset['active']]}")
    except (KeyError, TypeError) as error:
        fail(f"{path} lacks {error}")
    if any(" " in fact for fact in facts):
        fail(f"a name in {path} holds a space")
    print(" ".join(facts))


if __name__ == "__main__":
    main()
