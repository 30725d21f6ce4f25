import re
import sys

# the slow timing model without its tb_out_par pin
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.compile(r'\n    pin\("tb_out_par"\) \{.*?\n    \}', re.S)
if not pin.search(text):
    sys.exit(f"no pin tb_out_par in {source}")
open(target, "w").write(pin.sub("", text, count=1))
