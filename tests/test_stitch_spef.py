"""scripts/stitch_spef.py on a small top and tile written here: one net from a top buffer
into a tile's port, joined with the tile's wire to its first cell; and a line it cannot read."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "stitch_spef.py"

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"""

TOP = HEADER.format(design="top") + """
*NAME_MAP
*1 u_tile0
*2 buf0
*3 link
*4 other

*D_NET *3 0.003
*CONN
*I *2:Y O *D BUFx2_ASAP7_75t_L
*I *1:data_in I *D qrd_tile
*CAP
1 *3:1 0.001
2 *1:data_in 0.001
3 *3:1 *4:2 0.001
*RES
1 *2:Y *3:1 10
2 *3:1 *1:data_in 20
*END

*D_NET *4 0.001
*CONN
*I *2:A I *D BUFx2_ASAP7_75t_L
*CAP
1 *4:2 0.001
*RES
1 *4:2 *2:A 5
*END
"""

TILE = HEADER.format(design="qrd_tile") + """
*NAME_MAP
*7 data_in
*8 first
*9 inner

*PORTS
data_in I

*D_NET *7 0.004
*CONN
*P data_in I
*I *8:A I *D BUFx2_ASAP7_75t_R
*CAP
1 data_in 0.001
2 *7:1 0.002
3 *7:1 *9:4 0.001
*RES
1 data_in *7:1 100
2 *7:1 *8:A 30
*END
"""


def run(tmp_path, top, tile):
    (tmp_path / "top.spef").write_text(top)
    (tmp_path / "tile.spef").write_text(tile)
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--top", str(tmp_path / "top.spef"), "--tile", str(tmp_path / "tile.spef"),
         "--tile-cell", "qrd_tile", "--out", str(tmp_path / "out.spef")],
        capture_output=True, text=True)


def test_joins_the_tile_wire(tmp_path):
    result = run(tmp_path, TOP, TILE)
    assert result.returncode == 0, result.stdout + result.stderr
    text = (tmp_path / "out.spef").read_text()
    net = text[text.index("*D_NET link"):text.index("*END")]
    # Both ends: the top's driver and the tile's first cell, the tile's pin now inside the net.
    assert "*I buf0:Y O *D BUFx2_ASAP7_75t_L" in net
    assert "*I u_tile0/first:A I *D BUFx2_ASAP7_75t_R" in net
    assert "u_tile0:data_in" not in net
    # 3 fF of the top and 4 fF of the tile, the couplings grounded on this net.
    assert net.split()[2] == "0.007"
    resistors = [line.split()[1:] for line in net.split("*RES")[1].strip().splitlines()]
    assert ["buf0:Y", "link:1", "10"] in resistors
    assert ["link:1000002", "u_tile0/first:A", "30"] in resistors
    # The tile's port node and the top's pin node are one node.
    assert ["link:1", "link:1000001", "20"] in resistors
    assert ["link:1000001", "link:1000002", "100"] in resistors
    # Only nets that reach a tile are written.
    assert "*D_NET other" not in text


def test_fails_on_an_unparsed_line(tmp_path):
    result = run(tmp_path, TOP, TILE.replace("*RES\n1 data_in", "*RES\n1 data_in extra"))
    assert result.returncode == 1
    assert result.stdout.startswith("FAIL stitch_spef:")


def test_fails_without_a_tile(tmp_path):
    result = run(tmp_path, TOP.replace("*D qrd_tile", "*D other_cell"), TILE)
    assert result.returncode == 1
    assert "no instance of qrd_tile" in result.stdout
