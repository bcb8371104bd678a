import pya

# 8-bit palette, at most 800 pixels high
image = pya.QImage(path)
if image.isNull():
    raise RuntimeError("cannot read " + path)
if image.height() > 800:
    image = image.scaledToHeight(800, pya.Qt.SmoothTransformation)
image = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
if not image.save(path, "PNG", 9):
    raise RuntimeError("cannot write " + path)
