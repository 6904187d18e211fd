import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent.parent / "scripts"))

import eco_patch  # noqa: E402

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF = [PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef"]
LIBERTY = sorted(str(path) for path in (PLATFORM / "lib" / "NLDM").glob("asap7sc7p5t_*_RVT_SS_nldm_2*.lib*"))

INPUTS = ", ".join(f"a{index}" for index in range(24))


def and_tree(prefix, inputs, output):
    """Six AND4 cells, then AND3 and AND2, over 24 inputs."""
    cells = []
    for group in range(6):
        pins = ", ".join(f".{pin}({inputs[group * 4 + index]})" for index, pin in enumerate("ABCD"))
        cells.append(f"AND4x1_ASAP7_75t_R {prefix}_{group}_ ({pins}, .Y({prefix}_n{group}));")
    cells.append(f"AND3x1_ASAP7_75t_R {prefix}_6_ (.A({prefix}_n0), .B({prefix}_n1), .C({prefix}_n2), .Y({prefix}_n6));")
    cells.append(f"AND3x1_ASAP7_75t_R {prefix}_7_ (.A({prefix}_n3), .B({prefix}_n4), .C({prefix}_n5), .Y({prefix}_n7));")
    cells.append(f"AND2x2_ASAP7_75t_R {prefix}_8_ (.A({prefix}_n6), .B({prefix}_n7), .Y({output}));")
    wires = ", ".join(f"{prefix}_n{index}" for index in (0, 1, 2, 3, 4, 5, 6, 7))
    return f"wire {wires};\n" + "\n".join(cells)


def netlists(tmp_path):
    names = [f"a{index}" for index in range(24)]
    patched = f"""module top ({INPUTS}, y, z);
input {INPUTS};
output y, z;
{and_tree("p", names, "y")}
OR2x2_ASAP7_75t_R _20_ (.A(a0), .B(a1), .Y(z));
endmodule
"""
    # The layout's wide AND reads a23 inverted: it differs from the patched one in one pattern of 2^24,
    # which random simulation does not meet. Its OR is built as NOR and inverter.
    inverted = names[:23] + ["l_a23n"]
    layout = f"""module top ({INPUTS}, y, z);
input {INPUTS};
output y, z;
wire l_a23n, l_nor;
INVx1_ASAP7_75t_R _30_ (.A(a23), .Y(l_a23n));
{and_tree("l", inverted, "y")}
NOR2xp33_ASAP7_75t_R _31_ (.A(a1), .B(a0), .Y(l_nor));
INVx1_ASAP7_75t_R _32_ (.A(l_nor), .Y(z));
endmodule
"""
    (tmp_path / "patched.v").write_text(patched)
    (tmp_path / "layout.v").write_text(layout)
    directions = eco_patch.read_lef_pins([str(path) for path in LEF])
    return (eco_patch.Netlist(str(tmp_path / "patched.v"), directions),
            eco_patch.Netlist(str(tmp_path / "layout.v"), directions))


def boundary(netlist):
    def inner(net):
        driver = netlist.driver[net]
        return ("port", driver[1]) if driver[0] == "PORT" else None
    return inner


def test_twins_are_proved_not_simulated(tmp_path):
    patched, layout_netlist = netlists(tmp_path)
    functions = eco_patch.read_functions(LIBERTY)
    twins, candidates, undecided = eco_patch.functional_twins(
        {"y", "z"}, patched, boundary(patched), layout_netlist, boundary(layout_netlist),
        eco_patch.Layout(layout_netlist), functions)
    # Both nets have a candidate by simulation, and only the OR is proved equal.
    assert candidates == 2
    assert undecided == 0
    assert twins == {"z": "z"}


def test_smt_expression_follows_liberty_precedence():
    term = eco_patch.smt_expression("(~A1 & ~B) | (~A2 & ~B) ^ C", {"A1": "a", "A2": "b", "B": "c", "C": "d"})
    assert term == "(or (and (not a) (not c)) (xor (and (not b) (not c)) d))"
