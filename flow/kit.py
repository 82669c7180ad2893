# ASAP7 views used in place from the flow's platform folder
import os

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
SITE = "asap7sc7p5t"
SITE_WIDTH_UM = 0.054
ROW_HEIGHT_UM = 0.27

MACROS = ["fakeram7_256x32", "fakeram7_128x64", "fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"]

TECH_LEF = os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
MACRO_LEFS = [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS]


def read_lefs(tech):
    tech.readLef(TECH_LEF)
    for lef in CELL_LEFS + MACRO_LEFS:
        tech.readLef(lef)
