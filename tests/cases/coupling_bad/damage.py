# Damaged inputs for the coupling check

import argparse
import os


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


def couple(spef, output, victim, aggressor, farad):
    """Add one coupling capacitor between a receiver of each of two nets, in both nets' sections"""
    ids = net_ids(spef)
    keys = (ids[victim], ids[aggressor])
    with open(spef) as source:
        lines = source.readlines()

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

    # Write the capacitor at the end of each net's capacitances
    with open(output, "w") as out:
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
                out.write(f"{count + 1} {receiver[net]} {receiver[other]} {value:.6g}\n")
            out.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--thresholds", required=True)
    parser.add_argument("--table", required=True, help="the check's table of the undamaged input")
    parser.add_argument("--out", required=True)
    settings = parser.parse_args()
    spef = os.path.join(settings.work, "fast.spef")
    os.makedirs(settings.out, exist_ok=True)

    # Couple the shortest reset net that passes on the undamaged input hard to the fastest core clock net
    trees = read_rows(os.path.join(settings.work, "trees.tsv"))
    passing = {row["net"] for row in read_rows(settings.table) if row["result"] == "pass"}
    resets = [row for row in trees if row["tree"].endswith("reset") and row["driver_cell"] != "port"
              and row["net"] in passing]
    victim = min(resets, key=lambda row: float(row["length_um"]))["net"].replace("\\", "")
    slews = {row["net"].replace("\\", ""): row for row in read_rows(os.path.join(settings.work, "slews.tsv"))}
    clocks = [row["net"].replace("\\", "") for row in trees if row["tree"] == "core clock"]
    aggressor = min((net for net in clocks if slews[net]["fall_ns"] != "-"), key=lambda net: float(slews[net]["fall_ns"]))
    couple(spef, os.path.join(settings.out, "coupled.spef"), victim, aggressor, 50e-15)
    with open(os.path.join(settings.out, "victim.txt"), "w") as out:
        out.write(victim)
    print(f"damage: coupled.spef couples {victim} to {aggressor} by 50 fF")

    # Drop the clear pin of the plain scan flop from the thresholds
    with open(settings.thresholds) as source, open(os.path.join(settings.out, "threshold.tsv"), "w") as out:
        for line in source:
            if not line.startswith("sg13g2_sdfrbpq_1\tRESET_B\t"):
                out.write(line)
    print("damage: threshold.tsv lacks sg13g2_sdfrbpq_1/RESET_B")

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

    expected = {"coupled": f"FAIL coupling: {victim} ", "threshold": "no threshold for sg13g2_sdfrbpq_1/RESET_B",
                "cut": "ends inside a net", "zero": "holds no coupling capacitance"}
    for case, text in expected.items():
        with open(os.path.join(settings.out, case + ".expect"), "w") as out:
            out.write(text)


if __name__ == "__main__":
    main()
