import os
import sys

signoff_timing, table, out, mode = sys.argv[1:5]
sides = {"SS": "max", "FF": "min"}

# FLAT FIGURES
# Each path compared one to one sets its sign-off line to the flat slack; the endpoint of that
# line is the tile pin for a path into a tile
flat = {corner: {} for corner in sides}
first_out_setup = None
with open(table) as rows:
    header = rows.readline().rstrip("\n").split("\t")
    for line in rows:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        if row["list"] == "problem" or row["note"] or row["sign-off ps"] == "-":
            continue
        endpoint = row["tile pin"] if row["direction"] == "in" else row["endpoint"]
        flat[row["corner"]][endpoint] = float(row["flat ps"]) / 1000.0
        if first_out_setup is None and row["list"] == "signoff" and row["direction"] == "out" and row["corner"] == "SS":
            first_out_setup = endpoint
if first_out_setup is None:
    sys.exit(f"{table} has no path out of a tile at SS")


def write_case(name, changed):
    for corner, side in sides.items():
        with open(os.path.join(signoff_timing, mode, corner, "sta.tsv")) as source:
            lines = source.read().rstrip("\n").split("\n")
        slacks = []
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if fields[5] in flat[corner]:
                slack = flat[corner][fields[5]]
                if corner == "SS" and fields[5] == changed:
                    slack += 0.010
                fields[4] = f"{slack:.6f}"
                lines[index] = "\t".join(fields)
            slacks.append(float(fields[4]))
        # The file's worst line follows its slack lines
        for index, line in enumerate(lines):
            fields = line.split("\t")
            if fields[0] == "worst" and fields[1] == side:
                lines[index] = f"worst\t{side}\t{min(slacks):.6f}"
        folder = os.path.join(out, name, mode, corner)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, "sta.tsv"), "w") as target:
            target.write("\n".join(lines) + "\n")


write_case("consistent", None)
write_case("changed", first_out_setup)
print(first_out_setup)
