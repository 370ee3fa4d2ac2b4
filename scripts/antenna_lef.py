import re
import sys

GATE_AREA = "0.06"


def main(source, target):
    text = open(source).read()

    def add_area(match):
        body = match.group(0)
        if "DIRECTION INPUT" not in body or "USE POWER" in body or "USE GROUND" in body:
            return body
        if "ANTENNAGATEAREA" in body:
            return body
        return re.sub(r"(DIRECTION INPUT\s*;)", r"\1\n      ANTENNAGATEAREA %s ;" % GATE_AREA, body, count=1)

    text = re.sub(r"PIN (\S+).*?END \1\b", add_area, text, flags=re.S)
    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
