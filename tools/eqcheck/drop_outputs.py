import re
import sys


def drop_outputs(text, top, names):
    header = re.search(rf"\bmodule\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_outputs: no module {top} in the netlist")
    end = text.find("endmodule", header.end())
    ports = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_outputs: {top} has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    body = text[header.end():end]
    for name in names:
        body, count = re.subn(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;",
                              rf"\1wire\2{name};", body, count=1, flags=re.M)
        if not count:
            sys.exit(f"drop_outputs: no output declaration of {name}")
    return text[:header.start()] + f"module {top}({kept});" + body + text[end:]


# The scan outputs of a stitched netlist carry the chains, while the RTL ties them low, so the
# check compares a copy in which they are plain wires.
if __name__ == "__main__":
    top, names = sys.argv[1], sys.argv[2:]
    sys.stdout.write(drop_outputs(sys.stdin.read(), top, names))
