"""Layout database, parasitics and tool sessions of the timing checks."""
import os
import pathlib
import shlex
import subprocess

STAGES = ["final", "route", "cts", "place"]
ROUTED = {"final", "route"}
CORNER_NAMES = {"ss": ("ss", "slow"), "ff": ("ff", "fast")}

build = pathlib.Path(os.environ.get("BUILD_DIR", "build/medaka_pgc"))
scratch_root = pathlib.Path(os.environ.get("CHECK_SCRATCH", "build/owncheck_scratch"))


def latest_stage():
    """Name and database of the latest layout stage, or (None, None)."""
    for stage in STAGES:
        database = build / stage / "medaka_pgc.odb"
        if database.is_file():
            return stage, database
    return None, None


def signoff_spef(corner):
    """Extracted parasitics of the last sign-off run at a corner, if any."""
    # A release's checks read only its own sign-off run.
    folders = [os.environ.get("SIGNOFF_OUT") or "build/signoff/medaka_pgc"]
    for folder in folders:
        for spef in sorted(pathlib.Path(folder).rglob("parasitics/*.spef")):
            name = spef.stem.lower()
            if any(word in name for word in CORNER_NAMES[corner]):
                return spef
    return None


def run_corner(script, corner, name, database=None, stage=None, settings=None):
    """Run one timing script at one corner; returns (table, label) or raises RuntimeError."""
    tool = shlex.split(os.environ.get("CHECK_PNR", ""))
    if not tool:
        raise RuntimeError("no layout tool command (CHECK_PNR is empty)")
    if database is None:
        raise RuntimeError(f"no layout database among {STAGES}")

    # A routed database takes the sign-off run's parasitics, or its own
    # extraction before that run exists. Anything earlier is timed on
    # placement estimates, and before the tree on ideal clocks.
    spef = signoff_spef(corner) if stage in ROUTED else None
    extract = stage in ROUTED and spef is None
    tree = stage not in ("place", "global_place", None)
    if spef:
        label = f"{stage}, sign-off parasitics"
    elif extract:
        label = f"{stage}, extracted by the check"
    else:
        label = f"estimate: {stage}, placement parasitics, {'propagated' if tree else 'ideal'} clocks"

    scratch = scratch_root / name
    scratch.mkdir(parents=True, exist_ok=True)
    mode = (settings or {}).get("CHECK_MODE")
    tag = f"{mode}_{corner}" if mode else corner
    table = scratch / f"{tag}.tsv"
    table.unlink(missing_ok=True)
    environment = {**os.environ, "CHECK_CORNER": corner, "CHECK_DB": str(database),
                   "CHECK_TREE": "1" if tree else "0", "CHECK_SPEF": str(spef or ""),
                   "CHECK_EXTRACT": "1" if extract else "0",
                   "CHECK_TABLE": str(table), **(settings or {})}
    log = scratch / f"{tag}.log"
    run = subprocess.run(tool + [str(log), script], env=environment,
                         stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if run.returncode != 0 or not table.is_file():
        raise RuntimeError(f"{corner} session failed (exit {run.returncode}, see {log})")
    return table, label
