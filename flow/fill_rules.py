"""Fill rules of the kit without TopMetal2"""

import json
import sys

rules = json.load(open(sys.argv[1]))
del rules["layers"]["TopMetal2"]
json.dump(rules, open(sys.argv[2], "w"), indent=2)
print(f"fill rules: {', '.join(rules['layers'])}")
