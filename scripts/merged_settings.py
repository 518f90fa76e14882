#!/usr/bin/env python3
# =============================================================================
# merged_settings.py
# Sign-off configuration with its includes merged
# =============================================================================

import json
import pathlib
import sys
import tomllib


def merge(into, settings):
    for key, value in settings.items():
        if key not in into:
            into[key] = value
        elif isinstance(value, list) and isinstance(into[key], list):
            into[key] = into[key] + value
        elif isinstance(value, dict) and isinstance(into[key], dict):
            merge(into[key], value)
        else:
            sys.exit(f"merged_settings.py: {key} is set twice")


def load(path):
    settings = tomllib.loads(pathlib.Path(path).read_text())
    includes = settings.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    merged = {}
    for name in includes:
        merge(merged, load(name))
    merge(merged, settings)
    return merged


print(json.dumps(load(sys.argv[1]), indent=1, sort_keys=True))
