"""Files and modes of a sign-off configuration, for the hand-off targets."""

import os
import re
import sys
import tomllib


def load(path):
    """Read a configuration and the files that it includes."""
    if not os.path.isfile(path):
        sys.exit(f"signoff_config.py: no configuration {path}")
    with open(path, "rb") as file:
        config = tomllib.load(file)
    included = config.get("include", [])
    if isinstance(included, str):
        included = [included]
    for name in included:
        part = load(name)
        for key, value in part.items():
            if isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = config[key] + value
            elif isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            else:
                config.setdefault(key, value)
    return config


def expand(text, variables):
    """Replace $NAME by a [vars] entry or the environment, as sign-off does."""
    def replace(match):
        name = match.group(1) or match.group(2)
        if name in variables:
            return str(variables[name])
        if name in os.environ:
            return os.environ[name]
        sys.exit(f"signoff_config.py: ${name} is neither in [vars] nor in the environment")
    return re.sub(r"\$\{(\w+)\}|\$(\w+)", replace, text)


def tcl_word(text):
    """Quote a word for a Tcl list."""
    if re.fullmatch(r"[\w./:*-]+", text):
        return text
    if "{" in text or "}" in text or text.endswith("\\"):
        sys.exit(f"signoff_config.py: cannot quote {text!r} for Tcl")
    return "{" + text + "}"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: signoff_config.py CONFIG file KEY | modes | mode NAME")
    path, command = sys.argv[1], sys.argv[2]
    config = load(path)
    variables = config.get("vars", {})
    modes = config.get("mode", [])

    # Print one path from [files]
    if command == "file":
        files = config.get("files", {})
        key = sys.argv[3]
        if key not in files:
            sys.exit(f"signoff_config.py: {path} has no files.{key}")
        print(expand(files[key], variables))

    # Print the mode names, the main mode first
    elif command == "modes":
        if not modes:
            sys.exit(f"signoff_config.py: {path} has no [[mode]] entry")
        print(" ".join(mode["name"] for mode in modes))

    # Print one mode as a Tcl dictionary of its SDC files and variables
    elif command == "mode":
        name = sys.argv[3]
        found = [mode for mode in modes if mode["name"] == name]
        if len(found) != 1:
            sys.exit(f"signoff_config.py: {path} has {len(found)} modes named {name}")
        mode = found[0]
        sdc = " ".join(tcl_word(expand(file, variables)) for file in mode.get("sdc", []))
        if not sdc:
            sys.exit(f"signoff_config.py: mode {name} of {path} names no SDC")
        mode_vars = " ".join(f"{tcl_word(key)} {tcl_word(str(value))}"
                             for key, value in mode.get("vars", {}).items())
        print(f"sdc {{{sdc}}} vars {{{mode_vars}}}")

    else:
        sys.exit(f"signoff_config.py: unknown command {command}")


if __name__ == "__main__":
    main()
