import klayout.db as db
from pathlib import Path

from check_macro_pin_markers import fail


def read_layout(path):
    """The layout of a GDS file with one top cell, and that cell."""
    if not Path(path).is_file():
        fail(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        fail(f"{path} cannot be read: {error}")
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    return layout, layout.top_cell()
