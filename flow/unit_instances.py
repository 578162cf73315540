#!/usr/bin/env python3
# ============================================================================
# unit_instances.py
# Unit instances, parameters and stubs from the elaborated design
# ============================================================================
"""Reads the AST that read_slang --dump-ast prints for the whole design and
writes, into the output folder, the unit instances with their parameters
(jobs.txt), the netlist that each instance and the logic outside the units
will have (instances.tsv), a blackbox stub of every unit module (stubs.sv),
the read_slang command file of everything outside the units (remainder.f)
and the Yosys commands that drop the parameters of the stubbed instances
(unset.ys)."""

import argparse
import json
import pathlib
import re
import sys

ADDRESS = re.compile(r"^\d+ ")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
DIRECTIONS = {"In": "input", "Out": "output", "InOut": "inout"}


class ListError(Exception):
    pass


# ----------------------------------------------------------------------------
# Hierarchy walk
# ----------------------------------------------------------------------------
def find_top(root, top):
    for member in root.get("members", []):
        if member.get("kind") == "Instance" and member.get("name") == top:
            return member["body"]
    raise ListError(f"the AST has no top instance {top}")


def genvar_value(array, block):
    names = [member["name"] for member in array.get("members", []) if member.get("kind") == "Genvar"]
    for member in block.get("members", []):
        if member.get("kind") == "Parameter" and member.get("name") in names:
            return member["value"]
    raise ListError(f"generate block of {array.get('name')} has no genvar value")


def walk(body, path, units, found):
    for member in body.get("members", []):
        kind = member.get("kind")
        if kind == "Instance":
            name = path + [member["name"]]
            if member["body"]["name"] in units:
                found.append((".".join(name), member["body"]))
            else:
                walk(member["body"], name, units, found)
        elif kind == "InstanceArray":
            raise ListError(f"instance array {'.'.join(path + [member['name']])} is not supported")
        elif kind == "GenerateBlockArray":
            for block in member.get("members", []):
                if block.get("kind") == "GenerateBlock" and not block.get("isUninstantiated"):
                    index = genvar_value(member, block)
                    walk(block, path + [f"{member['name']}[{index}]"], units, found)
        elif kind == "GenerateBlock" and not member.get("isUninstantiated"):
            walk(member, path + [member["name"]] if member.get("name") else path, units, found)


def header(body):
    """Parameters and ports of an instance body, in declaration order."""
    parameters, ports = [], []
    for member in body.get("members", []):
        kind = member.get("kind")
        if kind == "TypeParameter" and member.get("isPort"):
            raise ListError(f"{body['name']} has the type parameter {member['name']}")
        if kind == "Parameter" and member.get("isPort"):
            parameters.append((member["name"], ADDRESS.sub("", member["type"]), member["value"]))
        elif kind == "Port":
            if member["direction"] not in DIRECTIONS or "{" in member["type"] or "$" in member["type"]:
                raise ListError(f"port {member['name']} of {body['name']} cannot be stubbed "
                                f"({member['direction']} {member['type']})")
            ports.append((DIRECTIONS[member["direction"]], ADDRESS.sub("", member["type"]), member["name"]))
    return parameters, ports


# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
def stub(module, parameters, ports):
    lines = ["(* blackbox *)", f"module {module}"]
    if parameters:
        lines.append("#(" + ",\n  ".join(f"parameter {kind} {name} = {value}"
                                         for name, kind, value in parameters) + ")")
    lines.append("(" + ",\n  ".join(f"{direction} {kind} {name}" for direction, kind, name in ports) + ");")
    lines.append("endmodule\n")
    return "\n".join(lines)


def instances(ast, top, units):
    found = []
    walk(find_top(ast, top), [], set(units), found)
    absent = set(units) - {body["name"] for _, body in found}
    if absent:
        raise ListError(f"no instance of {', '.join(sorted(absent))} below {top}")
    return found


def write(out, top, found, sources, units):
    out.mkdir(parents=True, exist_ok=True)
    jobs, headers = [], {}
    for name, body in found:
        parameters, ports = header(body)
        module = body["name"]
        if module in headers and headers[module][1] != ports:
            raise ListError(f"instances of {module} differ in their ports")
        headers.setdefault(module, (parameters, ports))
        jobs.append(" ".join([name, module] + [f"-G {key}={value}" for key, _, value in parameters]))
    (out / "jobs.txt").write_text("\n".join(jobs) + "\n")
    (out / "instances.tsv").write_text("".join(f"{name}\t{module}\tinstances/{name}.json\n"
                                               for name, module in [(name, body["name"]) for name, body in found]
                                               + [(top, top)]))
    (out / "stubs.sv").write_text("\n".join(stub(module, *headers[module]) for module in sorted(headers)))
    (out / "unset.ys").write_text("".join(f"setparam -unset {name} t:{module}\n"
                                          for module in sorted(headers) for name, _, _ in headers[module][0]))

    # Sources of the units drop out, and every unit module must be defined in one of them
    rest, defined = [], set()
    for source in sources:
        modules = set(MODULE.findall(pathlib.Path(source).read_text(errors="replace")))
        if modules & set(units):
            defined |= modules & set(units)
        else:
            rest.append(source)
    missing = set(headers) - defined
    if missing:
        raise ListError(f"no source defines {', '.join(sorted(missing))}")
    (out / "remainder.f").write_text("\n".join(rest + [str(out / "stubs.sv")]) + "\n")


def main():
    parser = argparse.ArgumentParser(description="List the unit instances of a design from its slang AST")
    parser.add_argument("ast", help="output of read_slang --dump-ast")
    parser.add_argument("out", help="folder of the outputs")
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="module names of the units")
    parser.add_argument("--sources", nargs="+", required=True, help="sources given to read_slang")
    args = parser.parse_args()
    try:
        try:
            ast = json.loads(pathlib.Path(args.ast).read_text())
        except (OSError, ValueError) as error:
            raise ListError(f"cannot read the AST {args.ast} ({error})")
        found = instances(ast, args.top, args.units)
        write(pathlib.Path(args.out), args.top, found, args.sources, args.units)
    except ListError as error:
        print(f"unit_instances.py: {error}")
        return 1
    print(f"unit_instances.py: {len(found)} unit instances below {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
