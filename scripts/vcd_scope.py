#!/usr/bin/env python3
# Copy of a VCD trace that keeps one scope, without its 64-bit vectors
# The timer's trace reader takes a 64-bit vector's value as a signed number and stops on one whose top bit
# is set, such as a bench longint that holds -100 or the register file model's write mask. The gate-level
# netlist's own nets are single bits, and its 64-bit buses belong to the register file models.
import sys


def main():
    if len(sys.argv) != 4:
        print("usage: vcd_scope.py IN OUT SCOPE (for example erb_tb/dut)", file=sys.stderr)
        return 2
    source, target, scope = sys.argv[1], sys.argv[2], sys.argv[3].split("/")
    stack = []
    kept = set()
    dropped = set()
    header = True
    with open(source, "r", errors="replace") as reader, open(target, "w") as writer:
        for line in reader:
            if header:
                words = line.split()
                if words[:1] == ["$scope"]:
                    stack.append(words[2])
                    if stack[:len(scope)] == scope or scope[:len(stack)] == stack:
                        writer.write(line)
                    continue
                if words[:1] == ["$upscope"]:
                    if stack[:len(scope)] == scope or scope[:len(stack)] == stack:
                        writer.write(line)
                    stack.pop()
                    continue
                if words[:1] == ["$var"]:
                    if stack[:len(scope)] == scope and words[2] != "64":
                        kept.add(words[3])
                        writer.write(line)
                    else:
                        dropped.add(words[3])
                    continue
                if words[:1] == ["$enddefinitions"]:
                    header = False
                    if not kept:
                        print(f"vcd_scope: no variable under {'/'.join(scope)} in {source}", file=sys.stderr)
                        return 1
                writer.write(line)
                continue
            first = line[:1]
            if first in "br":
                identifier = line.split()[-1]
            elif first in "01xzXZ":
                identifier = line[1:].strip()
            else:
                writer.write(line)
                continue
            if identifier not in dropped or identifier in kept:
                writer.write(line)
    print(f"vcd_scope: kept {len(kept)} variables under {'/'.join(scope)}, left out {len(dropped - kept)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
