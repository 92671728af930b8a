#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

// RANDOM BITS (splitmix64)
static uint64_t random_state;

static int random_bit(void)
{
  uint64_t value;

  random_state += 0x9e3779b97f4a7c15ULL;
  value = random_state;
  value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ULL;
  value = (value ^ (value >> 27)) * 0x94d049bb133111ebULL;
  value = value ^ (value >> 31);
  return (int)(value >> 63);
}

static PLI_INT32 state_mix_size(PLI_BYTE8 *data)
{
  (void)data;
  return 32;
}

// ONE REGISTER OR MEMORY WORD
static int mix_element(vpiHandle own, vpiHandle other, const char *name)
{
  s_vpi_value own_value;
  s_vpi_value other_value;
  s_vpi_value text;
  s_vpi_vecval *mixed;
  int size;
  int words;
  int bits = 0;
  char own_text[80];
  char other_text[80];

  size = vpi_get(vpiSize, own);
  if (size != vpi_get(vpiSize, other)) {
    vpi_printf("state mix: %s has %d bits in one copy and %d in the other\n", name, size,
               vpi_get(vpiSize, other));
    return -1;
  }
  words = (size + 31) / 32;

  // The simulator reuses its value buffer on the next read, so the own value is copied first.
  own_value.format = vpiVectorVal;
  vpi_get_value(own, &own_value);
  mixed = malloc(sizeof(s_vpi_vecval) * words);
  memcpy(mixed, own_value.value.vector, sizeof(s_vpi_vecval) * words);
  other_value.format = vpiVectorVal;
  vpi_get_value(other, &other_value);

  for (int word = 0; word < words; word++) {
    uint32_t differ = (mixed[word].aval ^ other_value.value.vector[word].aval)
                    | (mixed[word].bval ^ other_value.value.vector[word].bval);
    for (int bit = 0; bit < 32 && 32 * word + bit < size; bit++) {
      uint32_t mask = 1u << bit;
      if (!(differ & mask))
        continue;
      bits++;
      if (random_bit()) {
        mixed[word].aval = (mixed[word].aval & ~mask) | (other_value.value.vector[word].aval & mask);
        mixed[word].bval = (mixed[word].bval & ~mask) | (other_value.value.vector[word].bval & mask);
      }
    }
  }

  if (bits == 0) {
    free(mixed);
    return 0;
  }

  if (size <= 64) {
    text.format = vpiBinStrVal;
    vpi_get_value(own, &text);
    snprintf(own_text, sizeof own_text, "%s", text.value.str);
    text.format = vpiBinStrVal;
    vpi_get_value(other, &text);
    snprintf(other_text, sizeof other_text, "%s", text.value.str);
  }

  own_value.format = vpiVectorVal;
  own_value.value.vector = mixed;
  vpi_put_value(own, &own_value, NULL, vpiNoDelay);
  free(mixed);

  if (size <= 64) {
    text.format = vpiBinStrVal;
    vpi_get_value(own, &text);
    vpi_printf("state mix: %s own %s other %s now %s\n", name, own_text, other_text, text.value.str);
  } else {
    vpi_printf("state mix: %s %d of %d bits differ\n", name, bits, size);
  }
  return bits;
}

// ONE LISTED NAME
static int mix_name(const char *own_scope, const char *other_scope, const char *local)
{
  char own_name[1024];
  char other_name[1024];
  vpiHandle own;
  vpiHandle other;
  vpiHandle own_words;
  vpiHandle other_words;
  vpiHandle own_word;
  vpiHandle other_word;
  int type;
  int bits = 0;
  int index = 0;

  snprintf(own_name, sizeof own_name, "%s.%s", own_scope, local);
  snprintf(other_name, sizeof other_name, "%s.%s", other_scope, local);
  own = vpi_handle_by_name(own_name, NULL);
  other = vpi_handle_by_name(other_name, NULL);
  if (!own || !other) {
    vpi_printf("state mix: %s is missing from a copy\n", local);
    return -1;
  }

  type = vpi_get(vpiType, own);
  if (type != vpiMemory && type != vpiRegArray)
    return mix_element(own, other, local);

  own_words = vpi_iterate(vpiMemoryWord, own);
  other_words = vpi_iterate(vpiMemoryWord, other);
  while (own_words && other_words && (own_word = vpi_scan(own_words)) != NULL) {
    char word_name[1100];
    int word_bits;

    other_word = vpi_scan(other_words);
    if (!other_word) {
      vpi_printf("state mix: %s is shorter in the other copy\n", local);
      vpi_free_object(own_words);
      return -1;
    }
    snprintf(word_name, sizeof word_name, "%s word %d", local, index);
    word_bits = mix_element(own_word, other_word, word_name);
    if (word_bits < 0)
      return -1;
    bits += word_bits;
    index++;
  }
  return bits;
}

// SYSTEM FUNCTION
// $state_mix(seed, state_list, own_scope, other_scope) returns the bits mixed, or -1 when a
// listed name is missing from either copy.
static PLI_INT32 state_mix_call(PLI_BYTE8 *data)
{
  vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
  vpiHandle arguments = vpi_iterate(vpiArgument, call);
  vpiHandle argument;
  s_vpi_value value;
  char list_path[1024];
  char own_scope[512];
  char other_scope[512];
  char line[1024];
  FILE *list;
  int bits = 0;
  int failed = 0;

  (void)data;

  argument = vpi_scan(arguments);
  value.format = vpiIntVal;
  vpi_get_value(argument, &value);
  random_state = (uint64_t)(uint32_t)value.value.integer;

  argument = vpi_scan(arguments);
  value.format = vpiStringVal;
  vpi_get_value(argument, &value);
  snprintf(list_path, sizeof list_path, "%s", value.value.str);

  argument = vpi_scan(arguments);
  value.format = vpiStringVal;
  vpi_get_value(argument, &value);
  snprintf(own_scope, sizeof own_scope, "%s", value.value.str);

  argument = vpi_scan(arguments);
  value.format = vpiStringVal;
  vpi_get_value(argument, &value);
  snprintf(other_scope, sizeof other_scope, "%s", value.value.str);
  vpi_free_object(arguments);

  list = fopen(list_path, "r");
  if (!list) {
    vpi_printf("state mix: cannot read %s\n", list_path);
    failed = 1;
  }

  // Lines read "top/instance.path.name", as the synthesis tool lists them.
  while (list && fgets(line, sizeof line, list)) {
    char *local = strchr(line, '/');
    int name_bits;

    line[strcspn(line, "\r\n")] = '\0';
    if (!local || !local[1])
      continue;
    name_bits = mix_name(own_scope, other_scope, local + 1);
    if (name_bits < 0)
      failed = 1;
    else
      bits += name_bits;
  }
  if (list)
    fclose(list);

  value.format = vpiIntVal;
  value.value.integer = failed ? -1 : bits;
  vpi_put_value(call, &value, NULL, vpiNoDelay);
  return 0;
}

static void state_mix_register(void)
{
  s_vpi_systf_data task;

  memset(&task, 0, sizeof task);
  task.type = vpiSysFunc;
  task.sysfunctype = vpiIntFunc;
  task.tfname = "$state_mix";
  task.calltf = state_mix_call;
  task.sizetf = state_mix_size;
  vpi_register_systf(&task);
}

void (*vlog_startup_routines[])(void) = {
  state_mix_register,
  0
};
