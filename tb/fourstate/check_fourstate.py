"""Read the four-state dump and fail on any unknown value of a control signal after reset."""
import argparse
import re
import sys

# Control signals by name: valid, ready, enables, write enables, output enables, requests,
# acknowledges and resets, with an optional pipeline suffix (valid_q, we_d, req_2).
CONTROL = re.compile(r"(^|_)(valid|ready|en|enable|we|oe|req|ack|rst_n|rst_.*_n)(_(d|q|r|reg|[0-9]+))?$")


def top_outputs(path):
    text = re.sub(r"//.*", "", open(path).read())
    header = text[:text.index(");")]
    names = set()
    for match in re.finditer(r"\boutput\b\s*(reg\s*)?(\[[^\]]+\]\s*)?([\w\s,]+)", header):
        names.update(n.strip() for n in match.group(3).split(",") if n.strip())
    return names


def parse(path, selected):
    """Map of identifier to (full name, first unknown time), over the whole dump."""
    scope = []
    signals = {}
    unknown = {}
    time = 0
    with open(path) as f:
        for line in f:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                code, name = fields[3], fields[4]
                full = ".".join(scope + [name])
                if selected(scope, name):
                    signals.setdefault(code, []).append(full)
            elif line.startswith("#"):
                time = int(line[1:])
            elif line.startswith("$"):
                continue
            elif line[:1] in "01xzXZ":
                code = line[1:].strip()
                if line[0] in "xzXZ" and code in signals and code not in unknown:
                    unknown[code] = time
            elif line[:1] in "bB":
                value, code = line[1:].split()
                if code in signals and code not in unknown and re.search(r"[xzXZ]", value):
                    unknown[code] = time
    return signals, unknown


def main():
    parser = argparse.ArgumentParser(prog="check_fourstate.py")
    parser.add_argument("vcd")
    parser.add_argument("--top", required=True, help="top-level RTL, for its output ports")
    args = parser.parse_args()

    outputs = top_outputs(args.top)
    if not outputs:
        print("FAIL no output ports found in %s" % args.top)
        return 1

    def selected(scope, name):
        if scope[-1:] == ["dut"] and len(scope) == 2 and name in outputs:
            return True
        return bool(CONTROL.search(name))

    try:
        signals, unknown = parse(args.vcd, selected)
    except (OSError, ValueError, IndexError) as error:
        print("FAIL dump not read: %s" % error)
        return 1
    if not signals:
        print("FAIL no control signal in the dump")
        return 1
    ports = sum(1 for names in signals.values() for n in names if n.count(".") == 2)
    if ports < len(outputs):
        print("FAIL %d of %d output ports in the dump" % (ports, len(outputs)))
        return 1

    for code, time in sorted(unknown.items(), key=lambda item: item[1]):
        for name in signals[code]:
            print("FAIL unknown at %.3f us: %s" % (time / 1.0e6, name))
    names = sum(len(v) for v in signals.values())
    print("fourstate: %d control signals (%d output ports), %d unknown" % (names, len(outputs), len(unknown)))
    return 1 if unknown else 0


if __name__ == "__main__":
    sys.exit(main())
