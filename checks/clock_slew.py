#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty
import scenes


def read_session(text):
    limits = {}
    pins = []
    lines = text.splitlines()
    if not lines or lines[-1] != "END":
        raise scenes.Failure("a session's figures end early")
    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "LIMIT" and len(fields) == 4:
            limits[(fields[1], fields[2])] = float(fields[3])
        elif fields[0] == "PIN" and len(fields) == 7:
            pins.append({"pin": fields[1], "cell": fields[2], "port": fields[3], "clocks": fields[4].split(","),
                         "rise": float(fields[5]), "fall": float(fields[6])})
        else:
            raise scenes.Failure(f"cannot read the line {line!r}")
    return limits, pins


def main():
    parser = argparse.ArgumentParser()
    scenes.add_arguments(parser)
    arguments = parser.parse_args()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_slew.tcl")

    try:
        outcomes = scenes.run_all(script, arguments.command, arguments)
        problems = [problem for problem in map(scenes.session_problem, outcomes) if problem]
        macro_names = scenes.macros(arguments.design)
        kits = {}
        unlimited = []
        worst = None
        checked = 0
        print("mode     corner  pins  limit from            worst pin                                  slew   limit")
        for outcome in outcomes:
            if scenes.session_problem(outcome):
                continue
            limits, pins = read_session(outcome["text"])
            scene = f"{outcome['mode']}/{outcome['corner']}"
            if not pins:
                problems.append(f"{scene}: no clock tree pin")
                continue
            if limits:
                source = "the constraints"
            else:
                source = "the kit's Liberty"
                if outcome["corner"] not in kits:
                    cells = {pin["cell"] for entry in outcomes if entry["text"] for pin in read_session(entry["text"])[1]}
                    kits[outcome["corner"]] = liberty.Library(scenes.liberty_files(outcome["corner"], macro_names), cells)
            scene_worst = None
            for pin in pins:
                for edge in ("rise", "fall"):
                    if limits:
                        bounds = [limits[(clock, edge)] for clock in pin["clocks"] if (clock, edge) in limits]
                        if not bounds:
                            continue
                        limit = min(bounds)
                    else:
                        limit = liberty.max_transition_ps(kits[outcome["corner"]].cell(pin["cell"]), pin["port"])
                        if limit is None:
                            raise scenes.Failure(f"{pin['cell']}/{pin['port']} has no max_transition in {source}")
                    checked += 1
                    ratio = pin[edge] / limit
                    if scene_worst is None or ratio > scene_worst[0]:
                        scene_worst = (ratio, pin["pin"], pin[edge], limit, edge)
                    if pin[edge] > limit:
                        problems.append(f"{pin['pin']} {edge} slew {pin[edge]:.1f} ps over {limit:.1f} at {scene}")
            if scene_worst is None:
                problems.append(f"{scene}: the constraints limit clock slew, but on no clock of the tree")
                continue
            ratio, name, slew, limit, edge = scene_worst
            print(f"{outcome['mode']:8} {outcome['corner']:6}  {len(pins):5} {source:20}  {name:42} {slew:6.1f}  {limit:6.1f}")
            if not limits and outcome["mode"] not in unlimited:
                unlimited.append(outcome["mode"])
            if worst is None or ratio > worst[0]:
                worst = (ratio, name, slew, limit, scene)
    except (scenes.Failure, OSError, KeyError, ValueError) as error:
        print(f"check-clock-slew: FAIL ({error})")
        return 1

    if unlimited:
        print(f"No set_max_transition -clock_path in the constraints of {', '.join(unlimited)}: "
              "the kit's max_transition is checked there instead.")
    if problems:
        for problem in problems[1:21]:
            print(problem)
        more = f"; {len(problems) - 1} more" if len(problems) > 1 else ""
        print(f"check-clock-slew: FAIL ({problems[0]}{more})")
        return 1
    ratio, name, slew, limit, scene = worst
    against = "the kit's max_transition" if unlimited else "the constraints' clock-path limit"
    print(f"check-clock-slew: PASS ({checked} pin edges against {against}; "
          f"worst {slew:.1f} ps of {limit:.1f} at {name}, {scene})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
