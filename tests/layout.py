import os
from pathlib import Path

import odb

KIT_LEFS = ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_32x46.lef", "fakeram7_256x34.lef")


class CannotRun(Exception):
    pass


def load(path, lefs=()):
    """A database, or a DEF read over the kit's LEFs and any others given."""
    path = Path(path)
    if not path.exists():
        raise CannotRun(f"{path} does not exist")
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    elif path.suffix == ".def":
        kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
        for lef in [kit / name for name in KIT_LEFS] + [Path(lef) for lef in lefs]:
            if not lef.exists():
                raise CannotRun(f"{lef} does not exist")
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    else:
        raise CannotRun(f"{path} is neither .odb nor .def")
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise CannotRun(f"{path} holds no design")
    return db.getChip().getBlock()
