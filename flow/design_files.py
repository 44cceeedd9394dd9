import json
import sys

print(" ".join(json.load(open(sys.argv[1]))["files"]))
