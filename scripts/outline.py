#!/usr/bin/env python3
# Outline of the layout under check

import os
import re

SETTINGS = "flow/settings.tcl"


def settings_files():
    """the flow settings, then those of a speed grade or derivative, which the flow reads last"""
    files = [SETTINGS]
    extra = os.environ.get("FLOW_GRADE_SETTINGS", "")
    if extra:
        files.append(extra)
    return files


def setting(name, files=None):
    """last value that the settings give NAME, as the flow reads them"""
    files = files or settings_files()
    value = None
    for path in files:
        for match in re.finditer(rf"^set {name} (\{{[^}}]*\}}|\S+)", open(path).read(), re.M):
            value = match.group(1).strip("{}")
    if value is None:
        raise ValueError(f"no {name} in {', '.join(files)}")
    return value


def outline(files=None):
    """frozen L of the settings: width, height and notch corner, um"""
    return tuple(float(setting(name, files)) for name in ("die_width", "die_height", "notch_x", "notch_y"))
