# ============================================================================
# scale_picture.py : PNG scaled to a given width
# ============================================================================
# klayout -zz -r flow/handoff/scale_picture.py -rd source=IN.png -rd target=OUT.png
#         [-rd width=640]
import pya

width = int(globals().get("width", "640"))
image = pya.QImage(source)
if image.isNull():
    raise RuntimeError("cannot read %s" % source)
scaled = image.scaledToWidth(width, pya.Qt.SmoothTransformation)
if not scaled.save(target, "PNG"):
    raise RuntimeError("cannot write %s" % target)
print("%s: %d x %d" % (target, scaled.width(), scaled.height()))
