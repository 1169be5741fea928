# a final DEF or netlist (stdin to stdout) whose first spare input on a lo net is moved to the signal net scan_en
import re
import sys

SIGNAL = "scan_en"

text = sys.stdin.read()
if re.search(r"^COMPONENTS ", text, re.M):
    nets = re.search(r"^NETS .*?^END NETS", text, re.M | re.S)
    pairs = []
    for net in re.finditer(r"^    - (spare_\S+_lo) (.*?)(?= \+ |;)", nets.group(0), re.M | re.S):
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", net.group(2)):
            if instance.startswith("spare_") and not instance.endswith(("_tielo", "_tiehi")):
                pairs.append((instance, pin, nets.start() + net.start(2)))
    instance, pin, start = min(pairs)
    joined = "( %s %s )" % (instance, pin)
    cut = text.index(joined, start)
    text = text[:cut].rstrip(" ") + text[cut + len(joined):]
    signal = re.search(r"^    - %s " % SIGNAL, text[nets.start():], re.M)
    cut = nets.start() + signal.end()
    text = text[:cut] + joined + " " + text[cut:]
else:
    pairs = []
    for cell in re.finditer(r"^ *\S+ \\?(spare_\w+) *\((.*?)\);", text, re.M | re.S):
        for pin in re.finditer(r"\.(\w+)\((spare_\w+_lo)\)", cell.group(2)):
            if not cell.group(1).endswith(("_tielo", "_tiehi")):
                pairs.append((cell.group(1), pin.group(1), cell.start(2) + pin.start(2), cell.start(2) + pin.end(2)))
    instance, pin, start, end = min(pairs)
    text = text[:start] + SIGNAL + text[end:]
sys.stdout.write(text)
