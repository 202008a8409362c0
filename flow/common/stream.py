# GDS of a final DEF without dates

import os
import sys
import types

import pya

sys.path.insert(0, os.environ["UTILS_DIR"])
import def2stream  # noqa: E402


# The platform's merge writes the time of the run into the library's and every structure's header, so the same
# layout streamed twice gives other bytes. Its layouts are made from the module it is given, so it gets one whose
# layouts are written without dates, and the GDS is otherwise written as the platform's own script writes it.
class UndatedLayout(pya.Layout):
    def write(self, path):
        options = pya.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        super().write(path, options)


undated = types.ModuleType("pya_undated")
undated.__dict__.update(vars(pya))
undated.Layout = UndatedLayout

# Merge the DEF with the cells' layouts
# The arguments come from klayout -rd, with the names that the platform's def2stream.py takes.
sys.exit(def2stream.merge_gds(
    pya_mod=undated,
    tech_file=tech_file,  # noqa: F821
    layer_map=layer_map,  # noqa: F821
    in_def=in_def,  # noqa: F821
    design_name=design_name,  # noqa: F821
    in_files=in_files,  # noqa: F821
    seal_file=seal_file,  # noqa: F821
    out_file=out_file,  # noqa: F821
    allow_empty=os.environ.get("GDS_ALLOW_EMPTY", ""),
))
