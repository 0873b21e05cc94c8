from .descriptor import (Descriptor, DescriptorError, Field, Predicate, Slot, Stage, compile_query,
                         query1_descriptor)
from .frames import DrainReceiver, FrameError
from .merge import SlotResult, average, merge, reference
from .model import Lane, Record, candidates, contributions, extract_key, mix64, row_passes, run_link
