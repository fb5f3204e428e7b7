#!/usr/bin/env python3
import re
import sys

source, target, port = sys.argv[1:4]
text = open(source).read()

header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
if not header:
    sys.exit("no module header in %s" % source)
names = [name.strip() for name in header.group(1).split(",")]
if port not in names:
    sys.exit("%s has no port %s" % (source, port))
names.remove(port)
text = text[:header.start(1)] + ", ".join(names) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
text, count = declaration.subn(r"\1wire\2%s;" % port, text, count=1)
if count != 1:
    sys.exit("no output declaration of %s in %s" % (port, source))
open(target, "w").write(text)
