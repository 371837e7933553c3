import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="compares the register-ring map of the interface document with the RTL decode")
parser.add_argument("--doc", default="doc/interface.rst")
parser.add_argument("--rtl", default="rtl")
arguments = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def unreadable(message):
    # a construct that the parser does not know is a failure, never a pass
    print(f"FAIL cannot read {message}")
    print("ring map check: FAIL")
    sys.exit(1)


rtl = Path(arguments.rtl)
regs_text = (rtl / "rce_regs.sv").read_text()
ring_text = (rtl / "rce_ring.sv").read_text()
top_text = (rtl / "rce.sv").read_text()
all_text = "\n".join(path.read_text() for path in sorted(rtl.glob("*.sv")))

# parameters and constants
found = re.search(r"parameter\s+int\s+NUM_QP\s*=\s*(\d+)", top_text)
if not found:
    unreadable("the NUM_QP default of rtl/rce.sv")
constants = {"NUM_QP": int(found.group(1))}


def value_of(text):
    text = text.strip()
    if re.fullmatch(r"\d+", text):
        return int(text)
    literal = re.fullmatch(r"\d*'([hdb])([0-9a-fA-F_]+)", text)
    if literal:
        base = {"h": 16, "d": 10, "b": 2}[literal.group(1)]
        return int(literal.group(2).replace("_", ""), base)
    cast = re.fullmatch(r"\d+'\((\w+)\)", text)
    if cast and cast.group(1) in constants:
        return constants[cast.group(1)]
    if text in constants:
        return constants[text]
    unreadable(f"the value {text!r}")


widths = {}
for text in ((rtl / "rce_pkg.sv").read_text(), regs_text):
    for _, high, low, name, value in re.findall(
            r"localparam\s+(int|logic)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*=\s*([^;]+);", text):
        constants[name] = value_of(value)
        if high:
            widths[name] = int(high) - int(low) + 1


def width_text(text):
    # "15:0" or "OUTSTANDING_W-1:0"
    high, low = text.split(":")
    minus = re.fullmatch(r"(\w+)\s*-\s*1", high.strip())
    top = value_of(minus.group(1)) - 1 if minus else value_of(high)
    return top - value_of(low) + 1


def declared(text):
    found = {}
    for high_low, name in re.findall(r"\blogic\s*(?:\[([^\]]+)\])?\s*(\w+)\s*[,;\n\[]", text):
        found.setdefault(name, width_text(high_low) if high_low else 1)
    return found


for name, width in declared(regs_text).items():
    widths.setdefault(name, width)


def used_width(name):
    # a status input that its source zero-extends keeps only the source's bits
    extension = re.search(rf"\b{name}\s*<=\s*\d+'\((\w+)\)\s*;", all_text)
    if extension:
        source = re.search(rf"\blogic\s*\[([^\]]+)\]\s*{extension.group(1)}\s*;", all_text)
        if source:
            return min(widths[name], width_text(source.group(1)))
    return widths[name]


def field_name(signal):
    aliases = {"ID_VALUE": "ID", "QUEUE_LIMIT": "NUM_QP", "counter_read": "COUNT",
               "credits_avail": "CREDITS", "stage_used": "STAGED"}
    if signal in aliases:
        return aliases[signal]
    return re.sub(r"^stat_(cq|qp)_", "", signal).upper()


def layout(expression):
    """fields of a read expression as {name: (high, low)}, and its constant value or None"""
    expression = expression.strip()
    items = [item.strip() for item in expression[1:-1].split(",")] if expression.startswith("{") else [expression]
    fields = {}
    value = 0
    constant = True
    position = 32
    for item in items:
        zero = re.fullmatch(r"(\d+)'d0", item)
        if zero:
            position -= int(zero.group(1))
            continue
        if item not in widths:
            unreadable(f"the width of {item} in rtl/rce_regs.sv")
        position -= widths[item]
        fields[field_name(item)] = (position + used_width(item) - 1, position)
        if item in constants:
            value |= constants[item] << position
        else:
            constant = False
    if position != 0:
        unreadable(f"the read expression {expression}, which is not 32 bits")
    return fields, value if constant else None


# address decode
assigns = dict(re.findall(r"assign\s+(\w+)\s*=\s*([^;]+);", regs_text))
queue_slice = re.fullmatch(r"access_addr\[(\d+):(\d+)\]", assigns.get("queue", ""))
field_slice = re.fullmatch(r"access_addr\[(\d+):0\]", assigns.get("field", ""))
if not queue_slice or not field_slice:
    unreadable("the queue and field slices of the address")
stride = 1 << int(queue_slice.group(2))

decode = {}
for name, expression in assigns.items():
    if not name.startswith("hit_"):
        continue
    single = re.fullmatch(r"access_addr == \d+'h([0-9a-fA-F]+)", expression)
    block = re.fullmatch(r"access_addr\[21:(\d+)\] == \d+'h([0-9a-fA-F]+) && access_addr\[(\d+):0\] < \d+'\((\w+)\)", expression)
    queue = re.fullmatch(r"access_addr\[21:(\d+)\] == \d+'h([0-9a-fA-F]+) && queue < \d+'\((\w+)\)", expression)
    queue_field = re.fullmatch(r"hit_queue && field == \d+'d(\d+)", expression)
    if single:
        decode[name] = ("single", int(single.group(1), 16))
    elif block and int(block.group(3)) + 1 == int(block.group(1)):
        decode[name] = ("block", int(block.group(2), 16) << int(block.group(1)), value_of(block.group(4)))
    elif queue and int(queue_slice.group(1)) + 1 == int(queue.group(1)):
        decode[name] = ("queue", int(queue.group(2), 16) << int(queue.group(1)), queue.group(3))
    elif queue_field:
        decode[name] = ("field", int(queue_field.group(1)))
    else:
        unreadable(f"the decode {name} = {expression}")

mapped_names = re.fullmatch(r"!\(([\w |]+)\) \|\| \(access_we && !writable\) \|\| size_error", assigns.get("access_error", ""))
if not mapped_names:
    unreadable("the error condition access_error")
mapped = [name.strip() for name in mapped_names.group(1).split("||")]
writable = [name.strip() for name in assigns.get("writable", "").split("||")]

# read data
block_text = re.search(r"always_comb begin\s*read_data = '0;(.*?)\n  end\n", regs_text, re.S)
if not block_text:
    unreadable("the read data block")
reads = {}
fields_of_queue = {}
current = None
for line in block_text.group(1).splitlines():
    line = line.strip()
    branch = re.match(r"(?:end else )?if \((hit_\w+)\) begin", line)
    choice = re.match(r"(\d+'d(\d+)|default): read_data = (.+);", line)
    plain = re.match(r"read_data = (.+);", line)
    if branch:
        current = branch.group(1)
    elif choice:
        fields_of_queue["default" if choice.group(1) == "default" else int(choice.group(2))] = choice.group(3)
    elif plain and current:
        reads[current] = plain.group(1)
if "default" in fields_of_queue:
    field_count = 2 ** (int(field_slice.group(1)) + 1)
    left = [index for index in range(field_count) if index not in fields_of_queue]
    if len(left) != 1:
        unreadable("the default of the queue field case")
    fields_of_queue[left[0]] = fields_of_queue.pop("default")

counter_events = {int(index): event for index, event in
                  re.findall(r"increment\[(\d+)\] <= (?:\d+'\()?(ev_\w+)\)?;", regs_text)}

# registers seen by the RTL: address -> (name or None, access, fields, constant)
rtl_registers = {}
queue_registers = {}
for name in mapped:
    if name not in decode:
        unreadable(f"the decode of {name}")
    kind = decode[name]
    if kind[0] == "single":
        fields, constant = layout(reads[name])
        access = "RW" if name in writable else "RO"
        rtl_registers[kind[1]] = (name[4:].upper(), access, fields, constant)
    elif kind[0] == "block":
        fields, constant = layout(reads[name])
        access = "counter" if name in writable else "RO"
        for index in range(kind[2]):
            if index not in counter_events:
                unreadable(f"the event of counter {index}")
            rtl_registers[kind[1] + index] = (counter_events[index][3:].upper(), access, fields, None)
    elif kind[0] == "queue":
        if constants.get(kind[2]) != constants["NUM_QP"]:
            fail(f"queue registers end at {kind[2]} = {constants.get(kind[2])}, not at NUM_QP = {constants['NUM_QP']}")
        written = [decode[other][1] for other in writable if decode.get(other, ("",))[0] == "field"]
        for index, expression in fields_of_queue.items():
            fields, _ = layout(expression)
            queue_registers[kind[1] + index] = (None, "RW" if index in written else "RO", fields, None)

# ring frame
def slice_of(pattern, what):
    found = re.search(pattern, ring_text)
    if not found:
        unreadable(f"the {what} of rtl/rce_ring.sv")
    return int(found.group(1)), int(found.group(2))


frame = {
    "opcode": slice_of(r"assign opcode = rng_in_data\[(\d+):(\d+)\];", "opcode"),
    "node": slice_of(r"rng_in_data\[(\d+):(\d+)\] == rng_node_id", "node compare"),
    "zero": slice_of(r"assign address_mapped = rng_in_data\[(\d+):(\d+)\] == \d+'b0+;", "mapped address test"),
    "address": slice_of(r"ring_addr <= rng_in_data\[(\d+):(\d+)\];", "address"),
    "data": slice_of(r"ring_wdata <= rng_in_data\[(\d+):(\d+)\];", "write data"),
}
opcodes = {value_of(value): name.lower() for name, value in re.findall(r"localparam logic \[1:0\] OP_(\w+) = ([^;]+);", ring_text)}
statuses = {f"{value_of(value):02b}": name.lower().replace("_", " ")
            for name, value in re.findall(r"localparam logic \[1:0\] STATUS_(\w+) = ([^;]+);", ring_text)}
answer = re.search(r"rng_out_data <= \{(OP_ANSWER, [^}]+)\};", ring_text)
if not answer or len(opcodes) != 4 or not statuses:
    unreadable("the opcodes, status codes and answer frame of rtl/rce_ring.sv")
ring_widths = declared(ring_text)
answer_fields = {}
position = 64
for item in [item.strip() for item in answer.group(1).split(",")]:
    width = 2 if item.startswith("OP_") else ring_widths.get(item)
    if width is None:
        unreadable(f"the width of {item} in the answer frame")
    position -= width
    answer_fields[item] = (position + width - 1, position)


# document
def section(text, title):
    found = re.search(rf"^{re.escape(title)}\n-+\n(.*?)(?=^\S[^\n]*\n-+\n|\Z)", text, re.S | re.M)
    if not found:
        unreadable(f"the section {title} of {arguments.doc}")
    return found.group(1)


def simple_tables(text):
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if re.fullmatch(r"=+( +=+)+", lines[index]):
            spans = [match.start() for match in re.finditer(r"=+", lines[index])]
            rows = []
            rules = 1
            index += 1
            while index < len(lines) and rules < 3:
                line = lines[index]
                if re.fullmatch(r"=+( +=+)+", line):
                    rules += 1
                elif line.strip():
                    cells = []
                    for number, start in enumerate(spans):
                        stop = spans[number + 1] if number + 1 < len(spans) else len(line)
                        cells.append(line[start:stop].strip())
                    if cells[0] or not rows:
                        rows.append(cells)
                    else:
                        rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
                index += 1
            tables.append(rows)
        else:
            index += 1
    return tables


document = Path(arguments.doc).read_text()
ring_tables = simple_tables(section(document, "Register ring"))
map_tables = simple_tables(section(document, "Register map"))
if len(ring_tables) < 2 or not map_tables:
    unreadable(f"the frame, answer and map tables of {arguments.doc}")


def bits_of(text):
    found = re.fullmatch(r"(\d+)(?::(\d+))?", text)
    if not found:
        unreadable(f"the bit range {text!r}")
    return int(found.group(1)), int(found.group(2) or found.group(1))


doc_frame = {bits_of(row[0]): row[1] for row in ring_tables[0][1:]}
doc_answer = {bits_of(row[0]): row[1] for row in ring_tables[1][1:]}

expected_frame = {
    frame["opcode"]: "opcode",
    frame["node"]: "node",
    (frame["zero"][0], frame["address"][1]): "register address",
    frame["data"]: "data",
}
for bits, what in expected_frame.items():
    text = doc_frame.get(bits, "")
    if what not in text:
        fail(f"frame bits {bits[0]}:{bits[1]} are the {what} in the RTL, the document has {text!r}")
if frame["zero"][0] != frame["address"][0] + 2 or frame["address"][0] - frame["address"][1] != 21:
    fail(f"the RTL address is frame bits {frame['address']} with {frame['zero']} zero, not a 22-bit address under two zero bits")
opcode_text = next((text for text in doc_frame.values() if text.startswith("opcode")), "")
for value, name in opcodes.items():
    if f"{value} {name}" not in opcode_text:
        fail(f"opcode {value} is {name} in the RTL, the document has {opcode_text!r}")

for item, what in (("answer_status", "status"), ("ring_addr", "request address"), ("answer_data", "read data")):
    text = doc_answer.get(answer_fields[item], "")
    if what not in text:
        fail(f"answer bits {answer_fields[item][0]}:{answer_fields[item][1]} carry {item} in the RTL, the document has {text!r}")
status_text = next((text for text in doc_answer.values() if text.startswith("status")), "")
for code, name in statuses.items():
    if f"{code} {name}" not in status_text:
        fail(f"status {code} is {name} in the RTL, the document has {status_text!r}")
if answer_fields["OP_ANSWER"] != frame["opcode"] or answer_fields["rng_node_id"] != frame["node"]:
    fail("the answer frame's opcode and node do not sit where the request frame has them")

header = [cell.lower() for cell in map_tables[0][0]]
if header != ["address", "name", "width", "access", "reset", "fields"]:
    unreadable(f"the map table header {map_tables[0][0]}")

doc_registers = {}
doc_queue = {}
for address, name, width, access, reset, fields in map_tables[0][1:]:
    where = re.fullmatch(r"([0-9A-F]+)h(?: \+ (\d+)q)?", address)
    label = re.fullmatch(r"``(\w+)(\(q\))?``", name)
    if not where or not label or not width.isdigit():
        unreadable(f"the map row {address} {name}")
    parsed = {}
    for high, low, field in re.findall(r"\[(\d+)(?::(\d+))?\] (\w+)", fields):
        parsed[field] = (int(high), int(low or high))
    reset_value = int(reset[:-1], 16) if re.fullmatch(r"[0-9A-F]+h", reset) else int(reset) if reset.isdigit() else None
    entry = (label.group(1), access, parsed, reset_value, int(width))
    if sum(high - low + 1 for high, low in parsed.values()) != int(width):
        fail(f"{label.group(1)}: width {width} is not the sum of its fields {fields}")
    if where.group(2):
        if int(where.group(2)) != stride:
            fail(f"{label.group(1)}: stride {where.group(2)} words, the RTL decodes {stride}")
        doc_queue[int(where.group(1), 16)] = entry
    else:
        doc_registers[int(where.group(1), 16)] = entry


def compare(address, rtl_entry, doc_entry, queue):
    name, access, fields, constant = rtl_entry
    doc_name, doc_access, doc_fields, doc_reset, _ = doc_entry
    shown = f"{address:06X}h{' + 4q' if queue else ''} {doc_name}"
    if name and name != doc_name:
        fail(f"{shown}: the RTL decodes {name} here")
    if access != doc_access:
        fail(f"{shown}: access {doc_access}, the RTL gives {access}")
    if fields != doc_fields:
        fail(f"{shown}: fields {doc_fields}, the RTL reads {fields}")
    if constant is not None and doc_reset != constant:
        given = "not a number" if doc_reset is None else f"{doc_reset:08X}h"
        fail(f"{shown}: reset {given}, the RTL constant is {constant:08X}h")


for address in sorted(set(rtl_registers) | set(doc_registers)):
    if address not in doc_registers:
        fail(f"{address:06X}h {rtl_registers[address][0]} is decoded by the RTL and missing from the document")
    elif address not in rtl_registers:
        fail(f"{address:06X}h {doc_registers[address][0]} is in the document and unmapped in the RTL")
    else:
        compare(address, rtl_registers[address], doc_registers[address], False)
for address in sorted(set(queue_registers) | set(doc_queue)):
    if address not in doc_queue:
        fail(f"{address:06X}h + 4q is decoded by the RTL and missing from the document")
    elif address not in queue_registers:
        fail(f"{address:06X}h + 4q {doc_queue[address][0]} is in the document and unmapped in the RTL")
    else:
        compare(address, queue_registers[address], doc_queue[address], True)

count = len(doc_registers) + len(doc_queue)
if failures:
    print(f"ring map check: FAIL ({len(failures)} differences)")
    sys.exit(1)
print(f"ring map check: PASS ({count} registers, frame and answer layout, NUM_QP = {constants['NUM_QP']})")
