"""An output pad of the south row, read from a DEF, for the antenna scripts."""

import re


def south_output_pad(def_path, pad_name):
    """Return (master, x, y, c2p net) of PAD in microns, or raise ValueError
    unless it is a placed output pad in orientation N with a net on c2p."""
    text = open(def_path).read()
    match = re.search(rf"^\s*- {re.escape(pad_name)} (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.M)
    if not match:
        raise ValueError(f"no placed instance {pad_name} in {def_path}")
    master, orientation = match.group(1), match.group(4)
    if not master.startswith("sg13g2_IOPadOut") or orientation != "N":
        raise ValueError(f"{pad_name} is {master} in {orientation}, not an output pad of the south row")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    nets = re.split(r"^NETS ", text, maxsplit=1, flags=re.M)
    if len(nets) < 2:
        raise ValueError(f"no NETS section in {def_path}")
    for statement in nets[1].split(";"):
        if re.search(rf"\( {re.escape(pad_name)} c2p \)", statement):
            return master, int(match.group(2)) / units, int(match.group(3)) / units, statement.split()[1]
    raise ValueError(f"no net on {pad_name} c2p in {def_path}")
