import re

COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.DOTALL)
MODULE = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", re.DOTALL)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.DOTALL)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
CONSTANT = re.compile(r"^\d*'[bdh][0-9a-fA-FxzXZ_]+$")


class NetlistError(Exception):
    pass


class Netlist:
    def __init__(self, name):
        self.name = name
        self.ports = {}                               # bit name: input, output or inout
        self.instances = {}                           # instance name: (cell, [(pin, net)])

    def connections(self):
        """Every net with its instance pins as (instance, pin, cell)."""
        nets = {}
        for instance, (cell, pins) in self.instances.items():
            for pin, net in pins:
                nets.setdefault(net, []).append((instance, pin, cell))
        return nets


def plain(name):
    """A net or instance name as the netlist means it, without the escape."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def bits(name, high, low):
    if high is None:
        return [name]
    step = -1 if int(high) >= int(low) else 1
    return [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]


def read_netlist(path, top=None):
    """The flat gate-level netlist written by the layout tools: ports, instances and their pin connections."""
    text = COMMENT.sub("", open(path).read())
    modules = MODULE.findall(text)
    if top is not None:
        modules = [module for module in modules if module[0] == top]
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules{'' if top is None else ' named ' + top}, not one")
    name, _, body = modules[0]
    netlist = Netlist(name)
    for statement in body.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind != "wire":
                for port in names.split(","):
                    for bit in bits(plain(port), high, low):
                        netlist.ports[bit] = kind
            continue
        instance = INSTANCE.match(statement)
        if not instance or statement.startswith("assign"):
            raise NetlistError(f"{path}: statement not read: {statement[:100]}")
        cell, instance_name, body = instance.groups()
        pins = []
        for pin, expression in CONNECTION.findall(body):
            expression = expression.strip()
            if expression.startswith("{"):
                members = expression.strip("{} ").split(",")
                for index, member in enumerate(members):
                    if not CONSTANT.match(member.strip()):
                        pins.append((f"{pin}[{len(members) - 1 - index}]", plain(member)))
            elif expression and not CONSTANT.match(expression):
                pins.append((pin, plain(expression)))
        netlist.instances[plain(instance_name)] = (cell, pins)
    return netlist
