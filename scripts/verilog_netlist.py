import re
from pathlib import Path


def net_bits(text, width=None):
    # bit nets, most significant first
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        bits = []
        for part in text[1:-1].split(","):
            bits += net_bits(part)
        return bits
    if text.startswith("\\"):
        return [text[1:].strip()]
    text = re.sub(r"\s+", "", text)
    span = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", text)
    if span:
        name, high, low = span.group(1), int(span.group(2)), int(span.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if width is not None and width > 1 and "[" not in text:
        return [f"{text}[{bit}]" for bit in range(width - 1, -1, -1)]
    return [text]


def read_netlist(path, modules):
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = 0
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        ports = {}
        instances = []
        assigns = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)", statement, re.S)
            if head:
                if head.group(1) != "wire":
                    for port in head.group(5).split(","):
                        ports[port.strip()] = (head.group(1), head.group(3), head.group(4))
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                for target, source in zip(net_bits(assign.group(1)), net_bits(assign.group(2))):
                    assigns.append((target, source))
                continue
            cell = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not cell:
                raise ValueError(f"{path}: cannot read '{statement[:80]}'")
            pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", cell.group(3)))
            instances.append((cell.group(1), cell.group(2).lstrip("\\"), pins))
        modules[name] = (ports, instances, assigns)
        found += 1
    if not found:
        raise ValueError(f"{path} holds no module")


def width(port):
    _, high, low = port
    return 1 if high is None else abs(int(high) - int(low)) + 1
