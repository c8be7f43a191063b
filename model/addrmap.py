"""Address map: data line fields and the metadata region."""

CHECK_BASE = 0xE_0000_0000
PARENT_BASE = 0xF_C000_0000
ROOT_BASE = 0xF_F800_0000
ADDRESS_MASK = (1 << 36) - 1


def is_meta(addr):
    return (addr >> 33) & 7 == 7


def line_addr(addr):
    return addr & ADDRESS_MASK & ~0x3F


# indices of the line that holds a data line's metadata
def check_index(addr):
    return (addr & ADDRESS_MASK) >> 9


def parent_index(addr):
    return (addr & ADDRESS_MASK) >> 12


def root_index(addr):
    return (addr & ADDRESS_MASK) >> 15


def check_word(addr):
    return addr >> 6 & 7


# DRAM addresses of the metadata lines
def check_line_addr(check):
    return CHECK_BASE + 64 * check


def parent_line_addr(parent):
    return PARENT_BASE + 64 * parent


def root_line_addr(root):
    return ROOT_BASE + 64 * root


# cache fields of a check line index L and a parent line index P
def l1_set(check):
    return check & 63


def l1_tag(check):
    return check >> 6


def l2_set(parent):
    return parent & 63


def l2_tag(parent):
    return parent >> 6
