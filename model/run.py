"""Run request traces through the reference model and print the expected responses."""

import argparse
import pathlib
import sys

if __package__ in (None, ""):
    sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent))

from model import addrmap, mdc_model

LINE_MASK = (1 << 512) - 1

TRACE_FORMAT = """\
Trace lines (numbers in decimal or 0x hex, # starts a comment):

  write ADDR ID DATA [parity=P]      posted write of a 64-byte line; P (8 bits)
                                     replaces the predicted parity of its check
                                     word, as a forced fault in the front end
  read ADDR ID [status=S0,S1] [data=DATA]
  flip KIND ADDR BIT...              flip bits (0-511) of a DRAM line; KIND is data,
                                     check, parent or root for the line that holds
                                     data address ADDR at that level, or line for
                                     the DRAM line at ADDR itself
  upset ARRAY ADDR BIT...            flip bits of the cached row holding ADDR's
                                     check line (l1_data, l1_parity, l1_tag) or
                                     parent line (l2_data, l2_parity, l2_tag), as
                                     a deposit into the macro; prints its set
                                     and way
  reg_write REG VALUE                REG is a register name or address
  reg_read REG [VALUE]
  flush                              COMMAND[0], run to flush_done
  reset                              clk reset, after every earlier request completed
  cfg_reset
  scrub [ROWS]                       scrub reads of ROWS rows from SCRUB_PTR on
  counters NAME=VALUE...             expected counter values at this point
  l1 ADDR absent|clean|dirty         expected L1 state of ADDR's check line
  l2 ADDR absent|clean|dirty         expected L2 state of ADDR's parent line
  metadata consistent|inconsistent   expected agreement of DRAM metadata with data

DATA is zero, rep:WORD (one 64-bit word in all eight words) or a hex number of
up to 128 digits, byte 0 in the least significant digits, optionally followed
by ^BIT,BIT... to flip bits of it (rep:00ff00ff00ff00ff^5,300). S0 and S1 are
the two-bit statuses of beats 0 and 1, such as 00,01.
"""


class TraceError(Exception):
    pass


def parse_number(text):
    try:
        return int(text.replace("_", ""), 0)
    except ValueError:
        raise TraceError(f"not a number: {text}") from None


def parse_data(text):
    text, _, flips = text.partition("^")
    value = parse_line(text)
    for bit in flips.split(",") if flips else []:
        if not 0 <= parse_number(bit) < 512:
            raise TraceError(f"bit out of range: {bit}")
        value ^= 1 << parse_number(bit)
    return value


def parse_line(text):
    if text == "zero":
        return 0
    if text.startswith("rep:"):
        word = parse_line(text[4:])
        if word >> 64:
            raise TraceError(f"word wider than 64 bits: {text}")
        return sum(word << 64 * k for k in range(8))
    try:
        value = int(text.removeprefix("0x").replace("_", ""), 16)
    except ValueError:
        raise TraceError(f"not line data: {text}") from None
    if value > LINE_MASK:
        raise TraceError(f"data wider than 512 bits: {text}")
    return value


def parse_status(text):
    beats = text.split(",")
    if len(beats) != 2 or any(beat not in ("00", "01", "10", "11") for beat in beats):
        raise TraceError(f"status must be two 2-bit values: {text}")
    return tuple(int(beat, 2) for beat in beats)


def parse_register(text):
    if text in mdc_model.REGISTERS:
        return text, mdc_model.REGISTERS[text]
    addr = parse_number(text)
    names = [name for name, value in mdc_model.REGISTERS.items() if value == addr]
    return (names[0] if names else f"0x{addr:02x}"), addr


def flip_target(kind, addr):
    if kind == "data":
        return addrmap.line_addr(addr)
    if kind == "check":
        return addrmap.check_line_addr(addrmap.check_index(addr))
    if kind == "parent":
        return addrmap.parent_line_addr(addrmap.parent_index(addr))
    if kind == "root":
        return addrmap.root_line_addr(addrmap.root_index(addr))
    if kind == "line":
        return addrmap.line_addr(addr)
    raise TraceError(f"unknown flip kind: {kind}")


def options(words):
    result = {}
    for word in words:
        key, sep, value = word.partition("=")
        if not sep:
            raise TraceError(f"expected key=value: {word}")
        result[key] = value
    return result


def format_status(status):
    return ",".join(f"{beat:02b}" for beat in status)


class Runner:
    def __init__(self, show_data=False):
        self.model = mdc_model.Mdc()
        self.show_data = show_data
        self.output = []
        self.checks = 0
        self.mismatches = 0
        self.counted = set()

    def expect(self, where, what, expected, got):
        self.checks += 1
        if expected != got:
            self.mismatches += 1
            self.output.append(f"{where} MISMATCH {what}: expected {expected}, got {got}")

    def step(self, where, words):
        command, arguments = words[0], words[1:]
        model = self.model

        if command == "write":
            if len(arguments) not in (3, 4):
                raise TraceError("write ADDR ID DATA [parity=P]")
            wanted = options(arguments[3:])
            if set(wanted) - {"parity"}:
                raise TraceError("write ADDR ID DATA [parity=P]")
            parity = parse_number(wanted["parity"]) if "parity" in wanted else None
            if parity is not None and not 0 <= parity < 256:
                raise TraceError(f"parity out of range: {parity}")
            model.write(parse_number(arguments[0]), parse_data(arguments[2]), parity)

        elif command == "read":
            if len(arguments) < 2:
                raise TraceError("read ADDR ID [status=S0,S1] [data=DATA]")
            req_id = parse_number(arguments[1])
            response = model.read(parse_number(arguments[0]), req_id)
            text = (f"{where} rsp id={req_id} status={format_status(response.status)}"
                    f" crc={response.crc:08x}")
            if self.show_data:
                text += f" data={response.data:0128x}"
            self.output.append(text)
            wanted = options(arguments[2:])
            if "status" in wanted:
                self.expect(where, "status", format_status(parse_status(wanted["status"])),
                            format_status(response.status))
            if "data" in wanted:
                self.expect(where, "data crc", f"{mdc_model.line_crc(parse_data(wanted['data'])):08x}",
                            f"{response.crc:08x}")

        elif command == "flip":
            if len(arguments) < 3:
                raise TraceError("flip KIND ADDR BIT...")
            target = flip_target(arguments[0], parse_number(arguments[1]))
            for text in arguments[2:]:
                bit = parse_number(text)
                if not 0 <= bit < 512:
                    raise TraceError(f"bit out of range: {bit}")
                model.dram_flip(target, bit)

        elif command == "upset":
            if len(arguments) < 3:
                raise TraceError("upset ARRAY ADDR BIT...")
            try:
                set_index, way_index = model.upset(arguments[0], parse_number(arguments[1]),
                                                   [parse_number(text) for text in arguments[2:]])
            except ValueError as error:
                raise TraceError(str(error)) from None
            self.output.append(f"{where} upset {arguments[0]} set={set_index} way={way_index}")

        elif command == "reg_write":
            if len(arguments) != 2:
                raise TraceError("reg_write REG VALUE")
            model.reg_write(parse_register(arguments[0])[1], parse_number(arguments[1]))

        elif command == "reg_read":
            if len(arguments) not in (1, 2):
                raise TraceError("reg_read REG [VALUE]")
            name, addr = parse_register(arguments[0])
            value = model.reg_read(addr)
            self.output.append(f"{where} reg {name}=0x{value:08x}")
            if len(arguments) == 2:
                self.expect(where, name, f"0x{parse_number(arguments[1]):08x}", f"0x{value:08x}")

        elif command == "flush":
            model.flush()

        elif command == "reset":
            model.clk_reset()

        elif command == "cfg_reset":
            model.cfg_reset()

        elif command == "scrub":
            model.scrub(parse_number(arguments[0]) if arguments else 1)

        elif command == "counters":
            for name, value in options(arguments).items():
                if name not in model.counters:
                    raise TraceError(f"unknown counter: {name}")
                self.expect(where, name, parse_number(value), model.counters[name])

        elif command in ("l1", "l2"):
            if len(arguments) != 2 or arguments[1] not in ("absent", "clean", "dirty"):
                raise TraceError(f"{command} ADDR absent|clean|dirty")
            query = model.l1_state if command == "l1" else model.l2_state
            self.expect(where, f"{command} state", arguments[1], query(parse_number(arguments[0])))

        elif command == "metadata":
            if arguments not in (["consistent"], ["inconsistent"]):
                raise TraceError("metadata consistent|inconsistent")
            errors = mdc_model.metadata_errors(model.dram)
            self.expect(where, "metadata", arguments[0], "inconsistent" if errors else "consistent")

        else:
            raise TraceError(f"unknown command: {command}")

    def run(self, path):
        name = pathlib.Path(path).name
        for number, text in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            try:
                self.step(f"@{number}", words)
            except TraceError as error:
                raise TraceError(f"{name}:{number}: {error}") from None
            self.counted |= {counter for counter, value in self.model.counters.items() if value}

    def summary(self):
        model = self.model
        lines = ["counters " + " ".join(f"{name}={model.counters[name]}" for name in mdc_model.COUNTERS)]
        errors = mdc_model.metadata_errors(model.dram)
        lines.append(f"metadata {'inconsistent' if errors else 'consistent'} ({len(errors)} lines differ)")
        lines.append(f"checks {self.checks}, mismatches {self.mismatches}")
        return lines


def run_trace(path, show_data=False):
    runner = Runner(show_data)
    runner.run(path)
    return runner


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, epilog=TRACE_FORMAT,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("traces", nargs="+", type=pathlib.Path)
    parser.add_argument("--data", action="store_true", help="print the full response data")
    args = parser.parse_args(argv)

    failed = False
    for path in args.traces:
        try:
            runner = run_trace(path, args.data)
        except (OSError, TraceError) as error:
            print(f"error: {error}", file=sys.stderr)
            return 2
        print(f"trace {path}")
        print("\n".join(runner.output + runner.summary()))
        failed |= runner.mismatches > 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
