import re
import sys


def strip_ports(text, top, ports):
    start = re.search(r"^module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"strip_ports: no module {top}")
    end = text.index("endmodule", start.end())
    module = text[start.start():end]

    for port in ports:
        # out of the port list
        header_end = module.index(";")
        header = module[:header_end]
        header, count = re.subn(r"(\(\s*|,\s*)\\?" + re.escape(port) + r"\s*(?=[,)])", r"\1", header)
        if not count:
            sys.exit(f"strip_ports: {top} has no port {port}")
        header = re.sub(r"\(\s*,", "(", header)
        header = re.sub(r",\s*\)", ")", header)
        header = re.sub(r",(\s*),", r",\1", header)
        module = header + module[header_end:]

        # the declaration stays as a wire, so that its drivers keep a net
        module, count = re.subn(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)\\?" + re.escape(port) + r"(\s*;)",
                                r"\1wire\2" + port + r"\3", module, flags=re.M)
        if not count:
            sys.exit(f"strip_ports: no output declaration of {port}")

    return text[:start.start()] + module + text[end:]


def main():
    source, target, top, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip_ports(text, top, ports))


main()
