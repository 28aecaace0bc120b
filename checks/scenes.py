import concurrent.futures
import glob
import json
import os
import shlex
import subprocess
import tomllib

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CORNERS = ["SS", "FF", "TT"]
VT_LIBRARIES = ["RVT", "LVT", "SLVT"]
CELL_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE"]
SESSION_SECONDS = 1800


class Failure(Exception):
    pass


def first_match(pattern):
    found = sorted(glob.glob(pattern))
    if not found:
        raise Failure(f"no Liberty file matches {pattern}")
    return found[0]


def macros(design):
    with open(design) as file:
        return json.load(file).get("macros") or []


def liberty_files(corner, macro_names):
    # The macros have a typical view only, which is read at every corner.
    files = []
    for vt in VT_LIBRARIES:
        for group in CELL_GROUPS:
            files.append(first_match(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_{corner}_nldm_2*.lib.gz"))
        files.append(first_match(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_SEQ_{vt}_{corner}_nldm_2*.lib"))
    for name in macro_names:
        files.append(f"{PLATFORM}/lib/NLDM/{name}.lib")
    return files


def lef_files(macro_names):
    files = [f"{PLATFORM}/lef/asap7_tech_1x_201209.lef"]
    files += [f"{PLATFORM}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("R", "L", "SL")]
    files += [f"{PLATFORM}/lef/{name}.lef" for name in macro_names]
    return files


# The modes may stand in a file that the configuration includes.
def listed_modes(config):
    with open(config, "rb") as file:
        table = tomllib.load(file)
    included = table.get("include", [])
    if isinstance(included, str):
        included = [included]
    entries = list(table.get("mode", []))
    for path in included:
        entries += listed_modes(path)
    return entries


def modes(config, overrides):
    if overrides:
        found = []
        for item in overrides:
            name, _, files = item.partition("=")
            found.append({"name": name, "sdc": files.split(","), "vars": {}})
        return found
    entries = listed_modes(config)
    if not entries:
        raise Failure(f"{config} names no mode")
    return [{"name": entry["name"], "sdc": entry["sdc"], "vars": entry.get("vars", {})} for entry in entries]


def run_all(script, command, arguments):
    macro_names = macros(arguments.design)
    lefs = lef_files(macro_names)
    for path in lefs + [arguments.layout] + ([arguments.spef] if arguments.spef else []):
        if not os.path.exists(path):
            raise Failure(f"{path} is missing")
    os.makedirs(arguments.work, exist_ok=True)

    sessions = []
    for mode in modes(arguments.config, arguments.mode):
        for path in mode["sdc"]:
            if not os.path.exists(path):
                raise Failure(f"constraints {path} of mode {mode['name']} are missing")
        for corner in arguments.corners:
            sessions.append((mode, corner))

    def session(mode, corner):
        stem = os.path.join(arguments.work, f"{mode['name']}_{corner}")
        if os.path.exists(f"{stem}.txt"):
            os.remove(f"{stem}.txt")
        environment = dict(os.environ)
        environment.update({str(name): str(value) for name, value in mode["vars"].items()})
        environment.update({
            "CHECK_LIBERTY": " ".join(liberty_files(corner, macro_names)),
            "CHECK_LEFS": " ".join(lefs),
            "CHECK_LAYOUT": arguments.layout,
            "CHECK_SPEF": arguments.spef or "",
            "CHECK_MODE": mode["name"],
            "CHECK_CORNER": corner,
            "CHECK_SDC": " ".join(mode["sdc"]),
            "CHECK_VARS": " ".join(f"{name} {value}" for name, value in mode["vars"].items()),
            "CHECK_OUT": f"{stem}.txt",
            "CHECK_RCX_RULES": f"{PLATFORM}/rcx_patterns.rules",
            "CHECK_SET_RC": f"{PLATFORM}/setRC.tcl",
        })
        with open(f"{stem}.log", "w") as log:
            try:
                status = subprocess.run(shlex.split(command) + [script], env=environment, stdout=log,
                                        stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL,
                                        timeout=SESSION_SECONDS).returncode
            except subprocess.TimeoutExpired:
                status = "time-out"
        text = open(f"{stem}.txt").read() if os.path.exists(f"{stem}.txt") else None
        return {"mode": mode["name"], "corner": corner, "status": status, "text": text, "log": f"{stem}.log"}

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        outcomes = list(pool.map(lambda pair: session(*pair), sessions))
    return outcomes


def session_problem(outcome):
    if outcome["status"] != 0 or outcome["text"] is None:
        tail = ""
        if os.path.exists(outcome["log"]):
            lines = [line.strip() for line in open(outcome["log"]) if line.strip()]
            tail = lines[-1] if lines else ""
        return f"{outcome['mode']}/{outcome['corner']} did not finish (exit {outcome['status']}): {tail}"
    return None


def add_arguments(parser):
    parser.add_argument("--layout", required=True, help="DEF or database of the layout")
    parser.add_argument("--spef", default="", help="parasitics; extracted or estimated when not given")
    parser.add_argument("--config", default="signoff/ragwort_dbp.toml", help="where the modes are listed")
    parser.add_argument("--design", default="design.json", help="where the macros are listed")
    parser.add_argument("--mode", action="append", help="NAME=SDC[,SDC], in place of the configuration's modes")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--command", required=True, help="the timer's command line, before the script")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=2)


if __name__ == "__main__":
    import sys
    if len(sys.argv) == 3 and sys.argv[1] == "lefs":
        print(" ".join(lef_files(macros(sys.argv[2]))))
    elif len(sys.argv) == 3 and sys.argv[1] == "liberty":
        print(" ".join(liberty_files(sys.argv[2], [])))
    else:
        sys.exit("usage: scenes.py lefs DESIGN_JSON | scenes.py liberty CORNER")
