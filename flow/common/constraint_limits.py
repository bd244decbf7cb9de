"""Write the limits that the routed constraints check reads, as Tcl, from a sign-off configuration.

Usage: constraint_limits.py CONFIG.toml MODE OUTPUT.tcl

The configuration and the files it includes give the clocks' periods and uncertainties for each
mode ([[timing.clock]], in ns) and the inputs that may stay unread ([[allow]] unread_input). The
output sets ::limit_clocks (pattern, period, setup and hold uncertainty, in ps) and
::limit_unread (port names). A configuration with no clock for the mode is an error.
"""

import sys
import tomllib
from pathlib import Path


def tables(path):
    """The configuration and its includes, in order."""
    data = tomllib.loads(Path(path).read_text())
    include = data.get("include", [])
    if isinstance(include, str):
        include = [include]
    found = [data]
    for name in include:
        found += tables(name)
    return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    config, mode, output = sys.argv[1:4]
    clocks, unread = [], []
    for data in tables(config):
        for clock in data.get("timing", {}).get("clock", []):
            if mode not in clock.get("modes", [mode]):
                continue
            hold, setup = clock["uncertainty_ns"]
            clocks.append(" ".join([tcl_word(clock["name"]), f"{clock['period_ns'] * 1000:.4f}",
                                    f"{setup * 1000:.4f}", f"{hold * 1000:.4f}"]))
        for allow in data.get("allow", []):
            if allow.get("what") == "unread_input":
                unread += allow["names"]
    if not clocks:
        sys.exit(f"constraint_limits: {config} states no clock for mode {mode}")
    lines = ["# Written by flow/common/constraint_limits.py from " + config + ", mode " + mode,
             "set ::limit_clocks [list " + " ".join("[list " + c + "]" for c in clocks) + "]",
             "set ::limit_unread [list " + " ".join(tcl_word(name) for name in unread) + "]"]
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"limits: {len(clocks)} clocks and {len(unread)} unread inputs for {mode} from {config}")


if __name__ == "__main__":
    main()
