# nextpnr-ecp5 --pre-pack script: open needless carry-chain ends, fold zero chain inputs


def constant(net):
    if net is None or net.driver.cell is None:
        return None
    kind = net.driver.cell.type
    return 0 if kind == "GND" else 1 if kind == "VCC" else None


def first_half_zero(cell):
    init = int(str(cell.params["INIT0"]), 2)
    tied = [constant(cell.ports[pin].net) for pin in ("A0", "B0", "C0", "D0")]
    for index in range(16):
        inputs = [(index >> bit) & 1 for bit in range(4)]
        if any(t is not None and t != v for t, v in zip(tied, inputs)):
            continue
        if (init >> index) & 1:
            return False
    return True


# nextpnr gives a chain a feed-in cell whenever the head's CIN is connected, to a
# constant too, and a feed-out cell whenever the last COUT is connected, read or not;
# yosys's abc9 step connects both. A head whose first LUT is zero for every value of its
# inputs passes its own generate and ignores the carry-in, and an unread carry-out needs
# nothing, so both are disconnected here. The lane's chains start with such a half.
heads = []
tails = []
for name, cell in ctx.cells:
    if cell.type != "CCU2C":
        continue
    if constant(cell.ports["CIN"].net) is not None and first_half_zero(cell):
        heads.append(name)
    cout = cell.ports["COUT"].net
    if cout is not None and len(list(cout.users)) == 0:
        tails.append(name)

for name in heads:
    ctx.disconnectPort(name, "CIN")
for name in tails:
    ctx.disconnectPort(name, "COUT")

print(f"chain_ends: opened {len(heads)} chain heads and {len(tails)} chain tails")


# nextpnr folds constant LUT inputs into the INIT of a LUT4 but not of a CCU2C, so every
# CCU2C input tied to zero is routed from one ground net that spans the die (about
# 19,000 pins in the lanes). A zero on C or D is folded here: the half's LUT4 copies its
# C=0 or D=0 entries over the others, which leaves INIT[3:0], the generate LUT2 over A
# and B, as it was. Each fold is checked against the cell's function before the pin is
# disconnected.
def fold_zero(init, bit):
    """INIT of a LUT4 with input `bit` (2 for C, 3 for D) held at zero."""
    folded = 0
    for index in range(16):
        if (init >> (index & ~(1 << bit))) & 1:
            folded |= 1 << index
    return folded


def same_half(old, new, bit):
    """The half's LUT4 with the input at zero, and its generate LUT2, are unchanged."""
    for index in range(16):
        if (new >> index) & 1 != (old >> (index & ~(1 << bit))) & 1:
            return False
    return (new & 0xF) == (old & 0xF)


folded = 0
for name, cell in ctx.cells:
    if cell.type != "CCU2C":
        continue
    for half in (0, 1):
        key = f"INIT{half}"
        init = int(str(cell.params[key]), 2)
        for pin, bit in ((f"D{half}", 3), (f"C{half}", 2)):
            if constant(cell.ports[pin].net) != 0:
                continue
            new = fold_zero(init, bit)
            if not same_half(init, new, bit):
                raise RuntimeError(f"chain_ends: folding {name}.{pin} changes the cell")
            init = new
            ctx.disconnectPort(name, pin)
            folded += 1
        cell.setParam(key, format(init, "016b"))

print(f"chain_ends: folded {folded} carry-chain LUT inputs tied to zero")
