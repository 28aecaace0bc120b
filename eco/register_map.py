# Patched queue bits and the released flops that hold the same value. The entry narrows from
# {dead, tag, set, sig} (34 bits) to {dead, region, sig} (20 bits), where the region is the
# top seven tag bits.
ENTRIES = 4
PATCHED_WIDTH = 20
RELEASED_WIDTH = 34

print('# patched register\treleased register')
for entry in range(ENTRIES):
    for bit in range(PATCHED_WIDTH):
        released_bit = bit if bit < 12 else bit + 14
        patched = f'u_predictor.queue[{entry * PATCHED_WIDTH + bit}]'
        released = f'u_predictor.queue[{entry * RELEASED_WIDTH + released_bit}]'
        print(f'{patched}\t{released}')
