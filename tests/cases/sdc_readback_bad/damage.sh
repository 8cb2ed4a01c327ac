#!/usr/bin/env bash
# Damaged copy of a mode's constraints for the read-back check

set -eu
good=${1:?usage: damage.sh GOOD_SDC BAD_SDC}
bad=${2:?usage: damage.sh GOOD_SDC BAD_SDC}

# Name a register that the netlist does not hold, as a constraint written for another layout would
cp "$good" "$bad"
echo "set_false_path -hold -to [get_pins {u_feedback.no_such_register_q/D}]" >> "$bad"
echo "damage: wrote $bad with a false path to a pin that does not exist"
