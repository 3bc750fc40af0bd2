# Netlist copy without some outputs

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Split off the first module's header
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    names = [name.strip() for name in header[header.index("(") + 1:-2].split(",")]

    for port in args.port:
        if port not in names:
            sys.exit(f"drop_output: {port} is no port of the netlist")
        names.remove(port)

        # Turn the declaration into a wire
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"\1wire\2%s;" % port,
                              body, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_output: no output declaration of {port}")
        print(f"drop_output: {port} is now a wire")

    header = header[:header.index("(") + 1] + ",\n    ".join(names) + ");"
    with open(args.copy, "w") as handle:
        handle.write(header + body)
    print(f"drop_output: wrote {args.copy}")


main()
