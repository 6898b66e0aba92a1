import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="A copy of the bank arbiter for the ECO 1 proof.")
    parser.add_argument("source")
    parser.add_argument("name", help="module name of the copy")
    parser.add_argument("--break-rule", action="store_true",
                        help="let a granted update read keep no bank either, which the proof must reject")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        text = handle.read()

    # The copy exposes the grant and bank vectors, and leaves out the simulation checks, which the
    # proof's front end does not read.
    text, renamed = re.subn(r"^module bank_arbiter \(", "module %s (" % arguments.name, text, flags=re.M)
    ports, closed = re.subn(r"\n\);", ",\n  output logic [10:0] grant_probe,\n  output logic [21:0] bank_probe\n);",
                            text, count=1)
    start = ports.find("  // CHECKS")
    end = ports.rfind("endmodule")
    if not renamed or not closed or start < 0 or end < start:
        raise ValueError("%s does not have the arbiter's form" % arguments.source)
    text = ports[:start] + "  assign grant_probe = grant;\n  assign bank_probe = bank;\n\n" + ports[end:]
    if arguments.break_rule:
        text, kept = re.subn(r"grant\[i\] = grant\[i\] && taking\[i\];",
                             "grant[i] = grant[i] && (!update_read_after_merge || grant[MERGE_READ]);", text)
        text, broken = re.subn(r"taking\[i\] = request\[i\] && [^;]*;", "taking[i] = 1'b0;", text)
        if broken != 1 or kept != 1:
            raise ValueError("the rule of ECO 1 is not in %s" % arguments.source)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
