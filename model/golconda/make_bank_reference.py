"""Write the correlator reference table module from the model."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from golconda import bank

# write next to the other RTL
target = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "rtl", "golconda_bank_reference.sv")
with open(target, "w") as handle:
    handle.write(bank.reference_rtl())
print("wrote", os.path.normpath(target))
