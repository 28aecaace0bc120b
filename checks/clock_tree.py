#!/usr/bin/env python3
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scenes

# Caps on the main clock, in picoseconds
LIMITS = {"clk": {"insertion_ps": 350.0, "skew_ps": 80.0}}


def read_clocks(text):
    clocks = {}
    lines = text.splitlines()
    if not lines or lines[-1] != "END":
        raise scenes.Failure("a session's figures end early")
    for line in lines[:-1]:
        words = line.split()
        if not words or words[0] != "CLOCK" or len(words) % 2 != 0:
            raise scenes.Failure(f"cannot read the line {line!r}")
        clocks[words[1]] = dict(zip(words[2::2], words[3::2]))
    return clocks


def main():
    parser = argparse.ArgumentParser()
    scenes.add_arguments(parser)
    arguments = parser.parse_args()
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_tree.tcl")

    try:
        outcomes = scenes.run_all(script, arguments.command, arguments)
        problems = [problem for problem in map(scenes.session_problem, outcomes) if problem]
        worst = {}
        print("mode     corner  clock    sinks  macros  insertion  earliest   skew  (ps)")
        for outcome in outcomes:
            if scenes.session_problem(outcome):
                continue
            clocks = read_clocks(outcome["text"])
            for name in LIMITS:
                if name not in clocks or int(clocks[name]["sinks"]) == 0:
                    problems.append(f"{outcome['mode']}/{outcome['corner']}: no sink of {name}")
            for name, figures in sorted(clocks.items()):
                if int(figures["sinks"]) == 0:
                    print(f"{outcome['mode']:8} {outcome['corner']:6}  {name:8} no sinks")
                    continue
                print(f"{outcome['mode']:8} {outcome['corner']:6}  {name:8} {figures['sinks']:>5}  "
                      f"{figures['macros']:>6}  {float(figures['insertion_ps']):9.1f}  "
                      f"{float(figures['earliest_ps']):8.1f}  {float(figures['skew_ps']):5.1f}")
                for figure, limit in LIMITS.get(name, {}).items():
                    value = float(figures[figure])
                    scene = f"{outcome['mode']}/{outcome['corner']}"
                    if figure not in worst.get(name, {}) or value > worst[name][figure][0]:
                        worst.setdefault(name, {})[figure] = (value, scene)
                    if value > limit:
                        pin = figures["latest_pin"] if figure == "insertion_ps" else \
                            f"{figures['earliest_pin']} to {figures['latest_pin']}"
                        problems.append(f"{name} {figure[:-3]} {value:.1f} ps over {limit:.0f} at {scene} ({pin})")
    except (scenes.Failure, OSError, KeyError, ValueError) as error:
        print(f"check-clocks: FAIL ({error})")
        return 1

    summary = ", ".join(f"{name} {figure[:-3]} {value:.1f} ps at {scene}"
                        for name, figures in worst.items() for figure, (value, scene) in figures.items())
    if problems:
        for problem in problems[1:]:
            print(problem)
        print(f"check-clocks: FAIL ({problems[0]}{'; more above' if len(problems) > 1 else ''})")
        return 1
    print(f"check-clocks: PASS (worst {summary}; caps 350 and 80 ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
