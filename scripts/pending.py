import os


def listed():
    path = os.environ.get("PENDING", "signoff/pending")
    keys = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#") and ":" not in words[0]:
                    keys[words[0]] = words[1].strip() if len(words) > 1 else ""
    return keys


# A miss whose key stands in signoff/pending (or the file named by PENDING)
# is printed as open and does not fail.
def report(figures):
    keys = listed()
    failed = 0
    for key, ok, text in figures:
        if ok:
            print("pass %s: %s" % (key, text))
        elif key in keys:
            print("open %s: %s (pending: %s)" % (key, text, keys[key]))
        else:
            print("MISS %s: %s" % (key, text))
            failed += 1
    return 1 if failed else 0
