# Units of the image by hierarchical cell name, shared by the floorplan and the placement picture
import re

# first match wins; a group picks the port or link number
UNITS = [
    ("engine", re.compile(r"^engine\.")),
    ("link {}", re.compile(r"^queues_and_links\.(?:core\.)?link\[(\d+)\]\.")),
    ("pool and lists", re.compile(r"^queues_and_links\.")),
    ("parser {}", re.compile(r"^receive\[(\d+)\]\.path\.parser\.")),
    ("MAC {}", re.compile(r"^(?:receive|transmit)\[(\d+)\]\.(?!builder\.)")),
    ("builders", re.compile(r"^transmit\[\d+\]\.builder\.")),
    ("management", re.compile(r"^management\.")),
]
OTHER = "other"


def unit_of(name):
    for label, pattern in UNITS:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return OTHER
