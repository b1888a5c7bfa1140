#!/usr/bin/env python3
# Module conversion for Icarus

import argparse
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"convert_module: {message}", file=sys.stderr)
    sys.exit(2)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    fail("unbalanced parentheses in an instantiation")


def literal(value, where):
    value = value.strip()
    match = re.fullmatch(r"(?:\d+'[sS]?[dD])?(\d+)", value.replace("_", ""))
    if not match:
        fail(f"{where} is '{value}', not an integer literal, and cannot be converted")
    return int(match.group(1))


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--module", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    name = args.module

    # Find the module's header and its parameter defaults
    sources = {path: strip_comments(Path(path).read_text()) for path in args.files}
    header = None
    for text in sources.values():
        match = re.search(r"\bmodule\s+%s\b.*?\)\s*;" % re.escape(name), text, flags=re.S)
        if match:
            header = match.group(0)
    if header is None:
        fail(f"no module {name} in the file list")
    defaults = {}
    for match in re.finditer(r"\bparameter\s+(?:int\s+|integer\s+)?(?:unsigned\s+|signed\s+)?(\w+)\s*=\s*([^,)\n]+)",
                             header):
        defaults[match.group(1)] = literal(match.group(2), f"default of {name}.{match.group(1)}")

    # Collect the parameter sets that the design instantiates
    variants = []
    for path, text in sources.items():
        for match in re.finditer(r"\b%s\b\s*(#\s*\()?" % re.escape(name), text):
            before = text[max(0, match.start() - 20):match.start()]
            if re.search(r"\bmodule\s+$", before):
                continue
            values = dict(defaults)
            if match.group(1):
                close = balanced(text, match.end() - 1)
                overrides = text[match.end():close]
                for item in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", overrides):
                    if item.group(1) not in defaults:
                        fail(f"{path}: {name} has no parameter {item.group(1)}")
                    values[item.group(1)] = literal(item.group(2), f"{path}: override {name}.{item.group(1)}")
            elif not re.match(r"\s*\w+\s*\(", text[match.end():]):
                continue
            if values not in variants:
                variants.append(values)
    if not variants:
        fail(f"{name} is not instantiated in the file list")

    # Convert each parameter set
    # Yosys writes no parameters, so each set gets its own module and a wrapper under the original name selects it.
    # Every other module stays a black box here and is simulated from its own RTL.
    others = [Path(path).stem for path in args.files if Path(path).stem != name]
    blackboxes = " ".join(f"--blackboxed-module {other}" for other in others)
    converted = []
    for number, values in enumerate(variants):
        variant = f"{name}__variant{number}" if defaults else name
        overrides = " ".join(f"-G {key}={value}" for key, value in values.items())
        script = (f"read_verilog -lib {args.cells}; read_slang --top {name} {overrides} {blackboxes} {' '.join(args.files)}; "
                  f"hierarchy -top {name}; proc; opt_clean; rename {name} {variant}; "
                  f"write_verilog -noattr {args.out}.{number}.v")
        with open(args.log, "a") as log:
            log.write(f"yosys -p '{script}'\n")
            log.flush()
            status = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT)
        if status.returncode != 0:
            fail(f"yosys could not convert {name} with {values or 'no parameters'}, see {args.log}")
        text = Path(f"{args.out}.{number}.v").read_text()
        ports = re.search(r"\bmodule\s+\S+\s*\(([^)]*)\)", text)
        if not ports:
            fail(f"no port list in the converted {variant}")
        converted.append((variant, values, [port.strip() for port in ports.group(1).split(",")], text))
        print(f"  {name}: converted {', '.join(f'{k}={v}' for k, v in values.items()) or 'no parameters'}"
              f" as {variant}")

    # Write the converted modules and a wrapper that selects one
    lines = [text for _, _, _, text in converted]
    if defaults:
        lines.append(header)
        for number, (variant, values, ports, _) in enumerate(converted):
            condition = " && ".join(f"{key} == {value}" for key, value in values.items())
            keyword = "if" if number == 0 else "else if"
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines.append(f"  {keyword} ({condition}) begin : g_variant{number}")
            lines.append(f"    {variant} u_converted ({connections});")
            lines.append("  end")
        lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
