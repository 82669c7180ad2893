# GDS: the routed DEF merged with the kit's cell layouts
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
from def2stream import merge_gds

definition, stream = sys.argv[1], sys.argv[2]
top = os.environ["TOP"]

# The kit's technology file names its LEF relative to the DEF's folder, and
# a DEF read from elsewhere loses its vias with only a warning, so a copy
# names every LEF by its absolute path.
with open(os.path.join(kit.PLATFORM, "KLayout", "asap7.lyt")) as template:
    technology = template.read()
lefs = "".join(f"<lef-files>{lef}</lef-files>" for lef in [kit.TECH_LEF] + kit.CELL_LEFS + kit.MACRO_LEFS)
technology = re.sub(r"<lef-files>.*?</lef-files>", lefs, technology)
technology_file = os.path.join(os.path.dirname(stream), "objects", "asap7.lyt")
os.makedirs(os.path.dirname(technology_file), exist_ok=True)
with open(technology_file, "w") as output:
    output.write(technology)

# The SRAMs are abstracts without a layout, so they stay empty cells.
cell_layouts = [os.path.join(kit.PLATFORM, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]
errors = merge_gds(pya, technology_file, "", definition, top, " ".join(cell_layouts), "", stream, allow_empty="fake.*")
sys.exit(1 if errors else 0)
