# ----------------------------------------------------------------------------
# change_list.py : spare cells that a metal-only change list uses
# ----------------------------------------------------------------------------

import re

SPARE_PREFIX = "spare_"

ARGUMENT_COUNTS = {"create": 1, "disconnect": 2, "connect": 3}


class ChangeListError(Exception):
    pass


# A spare is used once one of its pins is connected to a net. A pin that is
# only disconnected is left open and does not make the cell logic.
def used_spares(path):
    used = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        words = re.sub(r"(^|\s)#.*$", "", line).split()
        if not words:
            continue
        command, arguments = words[0], words[1:]
        if command not in ARGUMENT_COUNTS:
            raise ChangeListError("%s:%d: '%s' is not a metal-only change" % (path, number, command))
        if len(arguments) != ARGUMENT_COUNTS[command]:
            raise ChangeListError("%s:%d: %s takes %d names" % (path, number, command, ARGUMENT_COUNTS[command]))
        if command == "connect":
            instance = arguments[0].replace("\\", "")
            if instance.startswith(SPARE_PREFIX):
                used.add(instance)
    return used


def require_spares(used, spares):
    missing = sorted(used - set(spares))
    if missing:
        raise ChangeListError("the change list uses %d spare cells that the design lacks, such as %s"
                              % (len(missing), missing[0]))
