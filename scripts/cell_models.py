import os
import re
from pathlib import Path

from layout_files import ReadError

FLAVOURS = ("R", "L", "SL")


def kit_model_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise ReadError("FLOW_HOME is not set")
    return Path(flow_home) / "platforms/asap7/verilog"


def prepare(out_dir):
    # the kit ships models of the R flavour only, so L and SL copies are renamed from them
    source = kit_model_dir() / "stdcell"
    files = sorted(path for path in source.glob("asap7sc7p5t_*.v")) + [source / "empty.v"]
    missing = [path for path in files if not path.exists()]
    if missing or len(files) < 6:
        raise ReadError(f"kit cell models missing under {source}")
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    written = []
    for flavour in FLAVOURS:
        for path in files:
            target = out_dir / f"{path.stem}_{flavour}.v"
            text = path.read_text()
            if flavour != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            if not target.exists() or target.read_text() != text:
                target.write_text(text)
            written.append(target)
    return written


def sram_model(name):
    path = kit_model_dir() / f"{name}.v"
    if not path.exists():
        raise ReadError(f"no kit model {path}")
    return path
