#!/usr/bin/env python3
# ============================================================================
# check_libraries.py : the flow and sign-off time the same standard-cell and pad Liberty
# ============================================================================
# Usage: check_libraries.py SETUP_TCL SIGNOFF_TOML
#
# The flow reads each corner's cell and pad views from flow/setup.tcl (corner_libs). Sign-off reads the
# Liberty named by each [[corner]]'s lib and extra_lib, and the kit's own files where lib is absent. The
# kit holds two releases of the standard-cell Liberty, and their delays differ by up to 5 % a cell at
# slow, so a corner without lib, or with another file than the flow's, fails here. The SRAM's view is
# named once, by the macro's name, and is not compared. Exit 0 only when every corner matches.

import os
import re
import sys
import tomllib

ROLES = {"slow": "slow", "typical": "typ", "fast": "fast"}


def flow_libraries(path):
    text = open(path).read()
    variables = {"kit": os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")}
    for name, value in re.findall(r"^set\s+(\w+)\s+(\S+)\s*$", text, re.M):
        if not value.startswith("["):
            variables.setdefault(name, value)
    corners = {}
    for corner, body in re.findall(r"set corner_libs\((\w+)\)\s+\[list(.*?)\]", text, re.S):
        files = []
        for word in body.replace("\\\n", " ").split():
            expanded = re.sub(r"\$\{?(\w+)\}?", lambda m: variables[m.group(1)], word)
            files.append(os.path.normpath(expanded))
        corners[corner] = files
    if not corners:
        raise SystemExit(f"check_libraries: no corner_libs in {path}")
    return corners


def signoff_libraries(path):
    config = tomllib.load(open(path, "rb"))
    corners = {}
    for entry in config.get("corner", []):
        role = entry.get("role")
        if role not in ROLES:
            raise SystemExit(f"check_libraries: corner {entry.get('name')} has no role of {sorted(ROLES)}")
        files = []
        for key in ("lib", "extra_lib"):
            value = entry.get(key, [])
            for item in [value] if isinstance(value, str) else value:
                files.append(os.path.normpath(os.path.expandvars(item)))
        corners[ROLES[role]] = (entry["name"], "lib" in entry, files)
    if not corners:
        raise SystemExit(f"check_libraries: no [[corner]] in {path}")
    return corners


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__ or "usage: check_libraries.py SETUP_TCL SIGNOFF_TOML")
    flow = flow_libraries(sys.argv[1])
    signoff = signoff_libraries(sys.argv[2])
    failed = 0
    for corner in sorted(set(flow) | set(signoff)):
        if corner not in flow or corner not in signoff:
            print(f"libraries {corner}: FAIL, named only in {'the flow' if corner in flow else 'sign-off'}")
            failed += 1
            continue
        name, has_lib, signoff_files = signoff[corner]
        cells = [f for f in flow[corner] if "/sg13g2_stdcell/" in f or "/sg13g2_io/" in f]
        missing = [f for f in cells if f not in signoff_files]
        extra = [f for f in signoff_files if f not in cells]
        if not has_lib:
            print(f"libraries {corner} ({name}): FAIL, sign-off reads the kit's default cell Liberty, not the flow's")
            failed += 1
        elif missing or extra:
            for f in missing:
                print(f"libraries {corner} ({name}): FAIL, the flow reads {f} and sign-off does not")
            for f in extra:
                print(f"libraries {corner} ({name}): FAIL, sign-off reads {f} and the flow does not")
            failed += 1
        else:
            for f in cells:
                if not os.path.isfile(f):
                    print(f"libraries {corner} ({name}): FAIL, {f} is missing")
                    failed += 1
                    break
            else:
                print(f"libraries {corner} ({name}): PASS, {len(cells)} files the same")
    print(f"libraries: {'PASS' if not failed else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
