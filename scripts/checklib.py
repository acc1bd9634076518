import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path


class CheckFailure(Exception):
    pass


def run_check(name, body):
    start = time.monotonic()
    try:
        body()
    except CheckFailure as failure:
        print(f"FAIL {name}: {failure}", flush=True)
        sys.exit(1)
    except Exception as error:
        print(f"FAIL {name}: the check stopped on {type(error).__name__}: {error}", flush=True)
        sys.exit(1)
    print(f"{name}: finished in {time.monotonic() - start:.0f} s", flush=True)


def environment(name):
    value = os.environ.get(name, "").strip()
    if not value:
        raise CheckFailure(f"{name} is not set")
    return value


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckFailure(f"no {what} at {path}")
    return path


def run(command, log, what, allowed=(0,), variables=None):
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, **{key: str(value) for key, value in (variables or {}).items()})
    start = time.monotonic()
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env).returncode
    seconds = time.monotonic() - start
    if status not in allowed:
        tail = log.read_text(errors="replace").splitlines()[-5:]
        raise CheckFailure(f"{what} ended with exit {status} (see {log}): " + " | ".join(tail))
    return log.read_text(errors="replace"), seconds, status


# a Tcl script run by the layout tool, with its settings in the environment
def layout(script, log, what, **variables):
    command = shlex.split(environment("LAYOUT_COMMAND")) + [str(script)]
    return run(command, log, what, variables=variables)


# a simulator command from the templates that the make include gives
def simulation(top, files, plusargs=(), netlist=False, activity=None):
    command = []
    for word in shlex.split(environment("SIM_COMMAND")):
        if word == "{files}":
            command += [str(path) for path in files]
        else:
            command.append(word.format(top=top))
    if netlist:
        command += shlex.split(os.environ.get("SIM_NETLIST_OPTIONS", ""))
    if activity:
        command += [word.format(**activity) for word in shlex.split(environment("SIM_ACTIVITY_OPTIONS"))]
    return command + list(plusargs)


def figure(text, name):
    found = re.findall(rf"^FIGURE {name} (\S+)", text, re.M)
    if not found:
        raise CheckFailure(f"the run printed no FIGURE {name}")
    return float(found[-1])


# The kit ships models of its RVT cells alone. The cells of the other threshold
# voltages differ only in their tables, so the same models serve under their names.
VOLTAGE_SUFFIXES = ("R", "L", "SL")


def cell_models(kit, out):
    kit = Path(kit)
    out = Path(out)
    sources = sorted(kit.glob("asap7sc7p5t_*.v")) + [kit / "empty.v"]
    for source in sources:
        need_file(source, "cell model")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    written = []
    for suffix in VOLTAGE_SUFFIXES:
        for source in sources:
            text = source.read_text()
            target = out / f"{source.stem}_{suffix}.v"
            target.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
            written.append(target)
    return written


# A database is copied before use, so that a flow that writes the same stage
# meanwhile cannot mix two runs into one check.
def snapshot(database, folder, extras=()):
    database = need_file(database, "database")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    copied = [Path(shutil.copy2(database, folder / database.name))]
    for extra in extras:
        extra = need_file(extra, "file")
        if extra.stat().st_mtime < database.stat().st_mtime - 1:
            raise CheckFailure(f"{extra} is older than {database}, so it belongs to another run")
        copied.append(Path(shutil.copy2(extra, folder / extra.name)))
    return copied


# counts of one level's database, from level_census.tcl
def census(level, database, work, lefs=(), blocks=("mbe_slice",), sync="*_sync.*"):
    database = need_file(database, f"database of {level}")
    result = Path(work) / f"{level}_census.txt"
    result.unlink(missing_ok=True)
    text, seconds, _ = layout("scripts/level_census.tcl", Path(work) / f"{level}_census.log", f"the census of {level}",
                           CENSUS_DATABASE=database, CENSUS_RESULT=result, CENSUS_LEFS=" ".join(map(str, lefs)),
                           CENSUS_BLOCKS=" ".join(blocks), CENSUS_SYNC=sync)
    counts = {"database": database, "blocks": [], "notes": re.findall(r"^flop .*", text, re.M)}
    for line in need_file(result, f"census of {level}").read_text().splitlines():
        words = line.split()
        if words[:1] == ["block"] and len(words) == 4:
            counts["blocks"].append({"name": words[1], "master": words[2], "clock": words[3]})
            continue
        prefix = ""
        if words[:1] == ["vt"]:
            prefix, words = "vt_", words[1:]
        if not words or len(words) % 2:
            raise CheckFailure(f"unparsed line in {result}: {line}")
        for key, value in zip(words[::2], words[1::2]):
            if not value.isdigit():
                raise CheckFailure(f"unparsed line in {result}: {line}")
            counts[prefix + key] = int(value)
    for key in ("cells", "unplaced", "vt_SL", "flops", "gated", "port", "logic", "sync", "undriven"):
        if key not in counts:
            raise CheckFailure(f"{result} gives no count of {key}")
    counts["seconds"] = seconds
    return counts
