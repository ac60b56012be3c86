#!/usr/bin/env python3
import re
import sys

# BAD INPUTS
# The tile's rule image RTL without the reset of the enable bit, and the cluster's final netlist
# with tile 0's reset input tied high. Each edit must match exactly once.
ENABLE_RESET = re.compile(r"if \(!rst_n\)\s*\n\s*tile_enable <= 1'b0;\s*\n\s*else if")
TILE0_RESET = re.compile(r"(\brxe_tile u_tile0 \([^;]*?\.rst_n\()([^()]*)(\))")


def edit(source, target, pattern, replacement):
    with open(source) as handle:
        text = handle.read()
    text, count = pattern.subn(replacement, text)
    if count != 1:
        sys.exit(f"make_cases: {count} matches of {pattern.pattern} in {source}")
    with open(target, "w") as handle:
        handle.write(text)


rule_image, cluster_netlist, out = sys.argv[1:4]
edit(rule_image, f"{out}/rxe_rule_image.sv", ENABLE_RESET, "if")
edit(cluster_netlist, f"{out}/rxe_cluster.v", TILE0_RESET, r"\g<1>1'b1\g<3>")
print(f"make_cases: {out}/rxe_rule_image.sv without the reset of tile_enable")
print(f"make_cases: {out}/rxe_cluster.v with u_tile0's rst_n tied high")
