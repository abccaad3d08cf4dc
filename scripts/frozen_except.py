#!/usr/bin/env python3

import re
import sys


# The except list of a [frozen] table, one name a line, between two marker
# comments that say which command wrote it.
def main():
    if len(sys.argv) != 4:
        sys.exit("usage: frozen_except.py NAMES_FILE CONFIG COMMAND")
    names_path, config_path, command = sys.argv[1:4]
    with open(names_path) as handle:
        names = sorted(line.strip() for line in handle if line.strip())
    if not names:
        print("FAIL frozen except: %s lists no names" % names_path)
        return 1
    with open(config_path) as handle:
        text = handle.read()
    block = "# written by %s\nexcept = [\n%s]\n# end of the written list\n" % (
        command, "".join('    "%s",\n' % name.replace("\\", "\\\\") for name in names))
    pattern = re.compile(r"(# written by [^\n]*\n)?except = \[[^\]]*\]\n(# end of the written list\n)?")
    if len(pattern.findall(text)) != 1:
        print("FAIL frozen except: %s has no single except list" % config_path)
        return 1
    with open(config_path, "w") as handle:
        handle.write(pattern.sub(lambda match: block, text))
    print("info %d names written to the except list of %s" % (len(names), config_path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
