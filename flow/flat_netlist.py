import argparse
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.MULTILINE)


def modules(text):
    return MODULE.findall(text)


def rename_modules(text, names, prefix):
    # Definitions and instances alike: a module name starts a statement, after a line break.
    for name in names:
        text = re.sub(r"(^\s*(?:module\s+)?)" + re.escape(name) + r"(?=\s)", r"\g<1>" + prefix + name, text,
                      flags=re.MULTILINE)
    return text


def module_text(text, name):
    start = re.search(r"^\s*module\s+" + re.escape(name) + r"\s*\(", text, re.MULTILINE)
    if not start:
        raise ValueError(f"no module {name}")
    end = text.index("endmodule", start.end()) + len("endmodule")
    return text[start.start():end].lstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top level's netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="a partition's own netlist, whose top module is NAME")
    parser.add_argument("--only", metavar="MODULE", help="write this module of the result alone")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.top) as netlist:
        top_text = netlist.read()
    # The first module is the top. A flat netlist given here keeps its partitions as they are.
    top_modules = modules(top_text)
    if not top_modules:
        print(f"{args.top}: no module", file=sys.stderr)
        return 1
    parts = [top_text]
    seen = {}
    for module in top_modules:
        if module in seen:
            print(f"module {module} is defined twice in {args.top}", file=sys.stderr)
            return 1
        seen[module] = args.top

    # PARTITIONS
    # A partition keeps its own top module's name, which the top instantiates. Any other module in
    # its netlist takes the partition's name as a prefix, since two partitions may each have one
    # of the same name.
    for entry in args.block:
        name, path = entry.split("=", 1)
        with open(path) as netlist:
            text = netlist.read()
        found = modules(text)
        if name not in found:
            print(f"{path}: no module {name}", file=sys.stderr)
            return 1
        inner = [module for module in found if module != name]
        if inner:
            text = rename_modules(text, inner, name + "__")
            print(f"{path}: {len(inner)} inner modules renamed with the prefix {name}__")
        for module in modules(text):
            if module in seen:
                print(f"module {module} of {path} is also in {seen[module]}", file=sys.stderr)
                return 1
            seen[module] = path
        parts.append(text)

    if args.only:
        with open(args.output, "w") as netlist:
            netlist.write(module_text("".join(parts), args.only))
        print(f"wrote {args.output} with the module {args.only}")
        return 0

    with open(args.output, "w") as netlist:
        if args.block:
            netlist.write("// Written by flow/flat_netlist.py from each level's final netlist.\n")
        for text in parts:
            netlist.write(text if text.endswith("\n") else text + "\n")
    print(f"wrote {args.output} with the modules {' '.join(seen)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
