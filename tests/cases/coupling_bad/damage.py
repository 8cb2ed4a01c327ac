# Damaged inputs for the coupling check

import argparse
import os
import re


def read_rows(path):
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    return [dict(zip(lines[0], fields)) for fields in lines[1:]]


def net_ids(spef):
    """SPEF name map entries of nets, as name -> *id"""
    ids = {}
    with open(spef) as handle:
        for line in handle:
            if line.startswith("*PORTS") or line.startswith("*D_NET"):
                break
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                ids[words[1].replace("\\", "")] = words[0]
    return ids


def couple(spef, output, pairs, farad):
    """Add one coupling capacitor between a receiver of the victim and of the aggressor of each pair"""
    ids = net_ids(spef)
    with open(spef) as source:
        lines = source.readlines()
    for victim, aggressor in pairs:
        lines = add_coupling(lines, ids[victim], ids[aggressor], farad)
    with open(output, "w") as out:
        out.writelines(lines)


def add_coupling(lines, victim, aggressor, farad):
    """The SPEF lines with one capacitor between the two nets, in both nets' sections"""
    keys = (victim, aggressor)

    # Find the units and a receiving pin of each net
    scale = None
    receiver = {}
    net = None
    for line in lines:
        words = line.split()
        if words[:1] == ["*C_UNIT"]:
            scale = float(words[1]) * {"PF": 1e-12, "FF": 1e-15}[words[2].upper()]
        elif words[:1] == ["*D_NET"]:
            net = words[1] if words[1] in keys else None
        elif net is not None and words[:1] == ["*I"] and words[2] == "I":
            receiver.setdefault(net, words[1])
    value = farad / scale

    # Put the capacitor at the end of each net's capacitances
    damaged = []
    net = None
    for line in lines:
        words = line.split()
        if words[:1] == ["*D_NET"]:
            net = words[1] if words[1] in keys else None
            count = 0
            if net is not None:
                line = f"*D_NET {words[1]} {float(words[2]) + value:.6g}\n"
        elif net is not None and words[:1] and words[0].isdigit():
            count = max(count, int(words[0]))
        elif net is not None and words[:1] == ["*RES"]:
            other = keys[1] if net == keys[0] else keys[0]
            damaged.append(f"{count + 1} {receiver[net]} {receiver[other]} {value:.6g}\n")
        damaged.append(line)
    return damaged


def open_driver(def_path, output, net, driver):
    """A copy of the DEF whose net has lost the connection to its driver pin"""
    instance, pin = driver.rsplit("/", 1)
    spellings = {f"( {name} {pin} )" for name in (instance, re.sub(r"([\[\]])", r"\\\1", instance))}
    found = 0
    in_nets = False
    with open(def_path) as source, open(output, "w") as out:
        for line in source:
            words = line.split()
            if words[:1] == ["NETS"]:
                in_nets = True
            elif words[:2] == ["END", "NETS"]:
                in_nets = False
            elif in_nets and words[:2] == ["-", net]:
                for spelling in spellings:
                    if spelling in line:
                        line = line.replace(spelling, "", 1)
                        found += 1
            out.write(line)
    if found != 1:
        raise SystemExit(f"damage: found the driver {driver} of {net} {found} times in {def_path}")


def write(folder, name, lines):
    with open(os.path.join(folder, name), "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--thresholds", required=True)
    parser.add_argument("--table", required=True, help="the check's table of the undamaged input")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout")
    parser.add_argument("--out", required=True)
    settings = parser.parse_args()
    spef = os.path.join(settings.work, "fast.spef")
    os.makedirs(settings.out, exist_ok=True)

    # Couple the shortest reset net that passes on the undamaged input hard to the fastest core clock net
    trees = read_rows(os.path.join(settings.work, "trees.tsv"))
    table = read_rows(settings.table)
    passing = {row["net"] for row in table if row["result"] == "pass"}
    resets = [row for row in trees if row["tree"].endswith("reset") and row["driver_cell"] != "port"
              and row["net"] in passing]
    victim = min(resets, key=lambda row: float(row["length_um"]))["net"].replace("\\", "")
    slews = {row["net"].replace("\\", ""): row for row in read_rows(os.path.join(settings.work, "slews.tsv"))}
    clocks = [row["net"].replace("\\", "") for row in trees if row["tree"] == "core clock"]
    aggressor = min((net for net in clocks if slews[net]["fall_ns"] != "-"), key=lambda net: float(slews[net]["fall_ns"]))
    couple(spef, os.path.join(settings.out, "coupled.spef"), [(victim, aggressor)], 50e-15)
    write(settings.out, "coupled.only", [victim])
    print(f"damage: coupled.spef couples {victim} to {aggressor} by 50 fF")
    expected = {"coupled": [f"FAIL coupling: {victim} "]}

    # Couple the weakest buffered net of the sample and of the register clock tree that passes at both
    # levels hard to the fastest data net, which no tree check judges
    failing = {row["net"] for row in table if row["result"] != "pass"}
    hold = {}
    for row in table:
        hold[row["net"]] = max(hold.get(row["net"], 0.0), float(row["hold_ohm"]))
    tree_nets = {row["net"].replace("\\", "") for row in trees}
    data = [net for net, row in slews.items() if net not in tree_nets and row["fall_ns"] != "-"
            and row["driver_cell"].startswith("sg13g2_") and not row["driver_cell"].startswith("sg13g2_tie")]
    data_aggressor = min(data, key=lambda net: max(float(slews[net]["rise_ns"]), float(slews[net]["fall_ns"])))
    pairs = []
    for tree in ("sample clock", "register clock"):
        candidates = [row for row in trees if row["tree"] == tree and row["driver_cell"].startswith("sg13g2_buf_")
                      and row["net"] in passing and row["net"] not in failing]
        if not candidates:
            raise SystemExit(f"damage: no buffered net of the {tree} tree passes the bound")
        chosen = max(candidates, key=lambda row: (hold[row["net"]], -float(row["length_um"])))
        pairs.append((chosen["net"].replace("\\", ""), data_aggressor))
    couple(spef, os.path.join(settings.out, "clocks.spef"), pairs, 50e-15)
    write(settings.out, "clocks.only", [victim for victim, _ in pairs])
    print(f"damage: clocks.spef couples {' and '.join(victim for victim, _ in pairs)} to {data_aggressor} "
          "by 50 fF each")
    expected["clocks"] = [f"FAIL coupling: {victim} " for victim, _ in pairs]

    # Drop the clear pin of the plain scan flop from the thresholds
    with open(settings.thresholds) as source, open(os.path.join(settings.out, "threshold.tsv"), "w") as out:
        for line in source:
            if not line.startswith("sg13g2_sdfrbpq_1\tRESET_B\t"):
                out.write(line)
    print("damage: threshold.tsv lacks sg13g2_sdfrbpq_1/RESET_B")
    expected["threshold"] = ["no threshold for sg13g2_sdfrbpq_1/RESET_B"]

    # Drop the flip-flop clock pin that the sample and register clock trees drive most,
    # and judge those two trees alone
    new_trees = [row for row in trees if row["tree"] in ("sample clock", "register clock")]
    pins = {}
    for row in new_trees:
        for receiver in row["receivers"].split(","):
            cell, pin = receiver.rsplit("/", 2)[1:]
            if pin == "CLK":
                pins[(cell, pin)] = pins.get((cell, pin), 0) + 1
    if not pins:
        raise SystemExit("damage: the sample and register clock trees drive no clock pin")
    cell, pin = max(pins, key=pins.get)
    with open(settings.thresholds) as source, open(os.path.join(settings.out, "clock_threshold.tsv"), "w") as out:
        for line in source:
            if not line.startswith(f"{cell}\t{pin}\t"):
                out.write(line)
    write(settings.out, "clock_threshold.only", [row["net"].replace("\\", "") for row in new_trees])
    print(f"damage: clock_threshold.tsv lacks {cell}/{pin}, judged on {len(new_trees)} sample and register clock nets")
    expected["clock_threshold"] = [f"no threshold for {cell}/{pin}"]

    # Leave the register clock tree out of the trees table, as a trace that stops at its port would
    with open(os.path.join(settings.work, "trees.tsv")) as source, \
            open(os.path.join(settings.out, "untraced.trees.tsv"), "w") as out:
        for line in source:
            if not line.startswith("register clock\t"):
                out.write(line)
    print("damage: untraced.trees.tsv lacks the register clock tree")
    expected["untraced"] = ["holds no net of the register clock tree"]

    # Open the register clock tree below its first buffer in the layout, so that the trace stops there
    first = min((row for row in trees if row["tree"] == "register clock" and row["driver_cell"] != "port"),
                key=lambda row: int(row["level"]))
    open_driver(settings.def_path, os.path.join(settings.out, "open_tree.def"), first["net"], first["driver"])
    print(f"damage: open_tree.def leaves {first['net']} without its driver {first['driver']}")
    expected["open_tree"] = ["is not reached from a clock port", "tree sources or nets unresolved"]

    # Cut the parasitics inside a net half way down, and zero every coupling
    # as an extraction whose rules hold no coupling does
    with open(spef) as source:
        lines = source.readlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("*D_NET")]
    with open(os.path.join(settings.out, "cut.spef"), "w") as out:
        out.writelines(lines[:starts[len(starts) // 2] + 3])
    with open(os.path.join(settings.out, "zero.spef"), "w") as out:
        section = None
        for line in lines:
            words = line.split()
            if words[:1] in (["*CAP"], ["*RES"], ["*CONN"], ["*END"]):
                section = words[0]
            elif section == "*CAP" and len(words) == 4:
                line = f"{words[0]} {words[1]} {words[2]} 0\n"
            out.write(line)
    print("damage: cut.spef stops inside a net, zero.spef has no coupling")

    expected["cut"] = ["ends inside a net"]
    expected["zero"] = ["holds no coupling capacitance"]
    for case, lines in expected.items():
        write(settings.out, case + ".expect", lines)


if __name__ == "__main__":
    main()
