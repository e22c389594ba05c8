#!/usr/bin/env python3
"""Hold fft_top revision D0's floorplan or placed database to the floorplan targets.

Run as: openroad -python -exit flow/d0/top_check_floorplan.py [--final] build/fft_top_d0/floorplan.odb
"""

import ast
import sys
from pathlib import Path

C0_CHECK = Path(__file__).resolve().parent.parent / "scripts" / "top_c0_check_floorplan.py"
SETUP_FILES = ("flow/fft_top/setup.tcl", "flow/fft_top_c0/setup.tcl", "flow/fft_top_d0/setup.tcl")
RENAMED = {
    "C0 settings": "D0 settings",
    "usage: top_c0_check_floorplan.py [--final] DATABASE": "usage: top_check_floorplan.py [--final] DATABASE",
}


class Revision(ast.NodeTransformer):
    """C0's check with D0's setup files and check names."""

    def __init__(self):
        self.replaced = []

    def visit_Assign(self, node):
        if [target.id for target in node.targets if isinstance(target, ast.Name)] == ["SETUP_FILES"]:
            node.value = ast.Constant(SETUP_FILES)
            self.replaced.append("SETUP_FILES")
        return node

    def visit_Constant(self, node):
        if node.value in RENAMED:
            self.replaced.append(node.value)
            return ast.copy_location(ast.Constant(RENAMED[node.value]), node)
        return node


# The C0 check is released and stays as it is, so it is run here with D0's
# values in place of its own. A C0 script that no longer holds one of them
# exactly once fails the check instead of running with C0's values.
tree = ast.parse(C0_CHECK.read_text(), str(C0_CHECK))
revision = Revision()
tree = ast.fix_missing_locations(revision.visit(tree))
missing = [name for name in ["SETUP_FILES", *RENAMED] if revision.replaced.count(name) != 1]
if missing:
    sys.exit(f"FAIL D0 check: {C0_CHECK} does not hold {', '.join(missing)} exactly once")
exec(compile(tree, str(C0_CHECK), "exec"), {"__name__": "__main__", "__file__": str(C0_CHECK)})
